// Simulation model of the fakeregfile_64x64 macro with one read and one write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic        write_unknown;

  assign write_unknown = (wen_in !== 1'b0) && ((^{wen_in, waddr_in}) === 1'bx);

  // WRITE PORT
  // A mask bit of 1 writes its data bit and a 0 keeps the stored bit.
  always_ff @(posedge wclk) begin
    if (write_unknown) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // With rclk and wclk on one clock, a read of the word written in the same cycle returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
