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
  logic             line_clk;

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
  // One gate clocks every stage while any stage holds a valid word, so the
  // whole line shifts in step with the valid chain. Stages share one branch of
  // the clock tree and their direct stage-to-stage paths see no gate-to-gate
  // skew. Each stage holds the complement of the one before it, because the
  // library's flops have only an inverted output and can then chain without
  // inverters.
  clock_gate u_gate (
    .clk        (clk),
    .enable     (|valid[DEPTH-1:0]),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic [WIDTH-1:0] held;

    always_ff @(posedge line_clk) begin
      held <= ~data[s];
    end

    assign data[s+1] = held;
  end

  assign out_valid = valid[DEPTH];
  assign out_data = (DEPTH % 2 == 1) ? ~data[DEPTH] : data[DEPTH];

endmodule
