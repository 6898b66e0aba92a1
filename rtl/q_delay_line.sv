// Fixed delay line that holds the Q values of a layer until its write-back.
module q_delay_line #(
  parameter int WIDTH = 224,
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH:0]   valid;
  logic [WIDTH-1:0] data [DEPTH+1];
  logic [DEPTH-1:0] stage_clk;

  assign valid[0] = in_valid;
  assign data[0] = in_data;

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      valid[DEPTH:1] <= '0;
    end else begin
      valid[DEPTH:1] <= valid[DEPTH-1:0];
    end
  end

  // DATA STAGES
  // A stage is clocked only when the stage before it holds a valid word. Each
  // stage holds the complement of the one before it, because the library's
  // flops have only an inverted output and can then chain without inverters.
  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[s]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );

    logic [WIDTH-1:0] held;

    always_ff @(posedge stage_clk[s]) begin
      held <= ~data[s];
    end

    assign data[s+1] = held;
  end

  assign out_valid = valid[DEPTH];
  assign out_data = (DEPTH % 2 == 1) ? ~data[DEPTH] : data[DEPTH];

endmodule
