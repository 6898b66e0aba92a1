// Simulation model of the fakeram7_64x256 single-port SRAM macro.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic         write_unknown;

  // A write whose enable or address is unknown may hit any word, so every word becomes unknown.
  assign write_unknown = (ce_in !== 1'b0) && (we_in !== 1'b0) && ((^{ce_in, we_in, addr_in}) === 1'bx);

  // ARRAY AND READ PORT
  // A write replaces the whole word. The read in a write cycle returns the old word,
  // and the output is unknown after a cycle with the macro disabled.
  always_ff @(posedge clk) begin
    if (write_unknown) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
