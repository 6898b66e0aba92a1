// Sample buffer that feeds the warm-up, forward and backward recursions of one detector.
module sample_window (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        live,

  input  logic        capture,
  input  logic [63:0] data0,
  input  logic [63:0] data1,

  input  logic [1:0]  warm_element,
  input  logic [4:0]  forward_tap,
  output logic [23:0] warm_sample,
  output logic [23:0] forward_sample,
  output logic [23:0] backward_sample
);

  // A step is {r1 odd, r1 even, r0 odd, r0 even}, six bits a sample.
  localparam int STEP_BITS = 24;
  localparam int LENGTH = 64;

  // CAPTURE
  // The ingest answers two clock cycles after a request even when the slot
  // timetable is paused, so this word register is gated off the free clock. A
  // word that lands between slots arrives one slot cycle early. The step
  // that the warm-up still needs from the old word is kept in spare and
  // used in the first slot cycle after the pause.
  logic [47:0] word0;
  logic [47:0] word1;
  logic [23:0] spare;
  logic        early;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int n = 0; n < 8; n++) begin
      word0[6*n +: 6] <= data0[8*n +: 6];
      word1[6*n +: 6] <= data1[8*n +: 6];
    end
    spare <= {word1[11:0], word0[11:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early <= 1'b0;
    end else if (capture) begin
      early <= !live;
    end else if (live) begin
      early <= 1'b0;
    end
  end

  // DELAY LINE
  // The warm-up takes each window last step first. The backward stage runs
  // the same window in the same order two periods later, at the end of the
  // line, and tap 2j holds step j of the window that the forward stage runs.
  logic [STEP_BITS-1:0] line [LENGTH+1];
  logic [STEP_BITS-1:0] warm_next;

  always_comb begin
    if (early && (warm_element == 2'd0)) begin
      warm_next = spare;
    end else begin
      warm_next = {word1[12*warm_element +: 12], word0[12*warm_element +: 12]};
    end
  end

  always_ff @(posedge gated_clk) begin
    line[0] <= warm_next;
    for (int n = 1; n <= LENGTH; n++) begin
      line[n] <= line[n-1];
    end
    forward_sample <= line[2*forward_tap];
  end

  assign warm_sample = line[0];
  assign backward_sample = line[LENGTH];

endmodule
