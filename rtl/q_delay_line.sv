// Fixed delay line that holds the Q values of a layer until its write-back.
module q_delay_line #(
  parameter int WIDTH = 224,
  parameter int DEPTH = 24,
  parameter int LINES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // A word that enters in cycle t leaves in cycle t + DEPTH. The words are
  // dealt out over LINES lines by the phase of the cycle in which they enter,
  // and each line shifts only in the cycles of its own phase, so its flops see
  // one clock edge in LINES. The shifting line of release 1.1, whose 5,290
  // flops saw every edge while a layer was in flight, took 9.0 mW on the
  // workload at TT (sign-off power, run r13), the most of any one group of
  // registers. A word makes STAGES shifts, the last one in cycle
  // t + LINES * (STAGES - 1), and is read before the next.
  localparam int STAGES = (DEPTH + LINES - 1) / LINES;
  localparam int PHASE_BITS = $clog2(LINES);
  localparam int OUT_OFFSET = LINES - (DEPTH % LINES);

  logic [DEPTH:0]      valid;
  logic                in_flight;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] out_phase;
  logic [WIDTH-1:0]    line_out [LINES];

  assign valid[0] = in_valid;

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      valid[DEPTH:1] <= '0;
    end else begin
      valid[DEPTH:1] <= valid[DEPTH-1:0];
    end
  end

  assign in_flight = |valid[DEPTH-1:0];

  // PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= (phase == PHASE_BITS'(LINES - 1)) ? '0 : phase + 1'b1;
    end
  end

  // LINES
  // Each stage holds the complement of the one before it, because the
  // library's flops have only an inverted output and can then chain without
  // inverters. One gate clocks every stage of a line, so its stage-to-stage
  // paths share one branch of the clock tree.
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic             line_clk;
    logic [WIDTH-1:0] data [STAGES+1];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (in_flight && (phase == PHASE_BITS'(l))),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    assign data[0] = in_data;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      logic [WIDTH-1:0] held;

      always_ff @(posedge line_clk) begin
        held <= ~data[s];
      end

      assign data[s+1] = held;
    end

    assign line_out[l] = (STAGES % 2 == 1) ? ~data[STAGES] : data[STAGES];
  end

  // READ
  // The word that leaves now entered DEPTH cycles ago, in the phase
  // DEPTH cycles back.
  assign out_phase = PHASE_BITS'((int'(phase) + OUT_OFFSET) % LINES);

  always_comb begin
    out_data = line_out[0];
    for (int l = 1; l < LINES; l++) begin
      if (out_phase == PHASE_BITS'(l)) begin
        out_data = line_out[l];
      end
    end
  end

  assign out_valid = valid[DEPTH];

endmodule
