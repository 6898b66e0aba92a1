// Two-reader radix-4 max-log-MAP detector with 32-step sliding windows.
module detector #(
  parameter int TURBO = 0,
  parameter int PHASE = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        slot_start,
  input  logic [7:0]  cycle,
  input  logic        run_valid,
  input  logic        run_first,
  input  logic        run_tag,
  input  logic [2:0]  run_ring,
  input  logic        next_valid,
  input  logic [47:0] taps0,
  input  logic [47:0] taps1,

  output logic        sample_read,
  output logic [7:0]  sample_address,
  input  logic [63:0] sample_data0,
  input  logic [63:0] sample_data1,

  output logic        prior_step_request,
  output logic [2:0]  prior_step_ring,
  output logic [7:0]  prior_step_index,
  input  logic [11:0] prior_step_data,

  output logic        llr_valid,
  output logic [2:0]  llr_ring,
  output logic [7:0]  llr_step,
  output logic [11:0] llr_data
);

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // TIMETABLE
  logic       live;
  logic       sample_request;
  logic       prior_request;
  logic [1:0] warm_element;
  logic [4:0] forward_tap;
  logic       warm_tag;
  logic       forward_tag;
  logic       backward_tag;
  logic       prior_pop;
  logic [4:0] prior_address;
  logic       warm_valid;
  logic       warm_load;
  logic       forward_valid;
  logic       forward_load;
  logic [5:0] metric_write_address;
  logic       backward_valid;
  logic       backward_first;
  logic       backward_load;
  logic       backward_zero;
  logic       metric_read_enable;
  logic [5:0] metric_read_address;
  logic [2:0] window_ring;
  logic [7:0] window_step;

  detector_control #(
    .TURBO(TURBO),
    .PHASE(PHASE)
  ) u_control (
    .clk                 (clk),
    .gated_clk           (gated_clk),
    .rst                 (rst),
    .slot_start          (slot_start),
    .cycle               (cycle),
    .run_valid           (run_valid),
    .run_first           (run_first),
    .run_tag             (run_tag),
    .run_ring            (run_ring),
    .next_valid          (next_valid),
    .live                (live),
    .gate_enable         (gate_enable),
    .sample_request      (sample_request),
    .sample_address      (sample_address),
    .prior_request       (prior_request),
    .prior_ring          (prior_step_ring),
    .prior_index         (prior_step_index),
    .warm_element        (warm_element),
    .forward_tap         (forward_tap),
    .warm_tag            (warm_tag),
    .forward_tag         (forward_tag),
    .backward_tag        (backward_tag),
    .prior_pop           (prior_pop),
    .prior_address       (prior_address),
    .warm_valid          (warm_valid),
    .warm_load           (warm_load),
    .forward_valid       (forward_valid),
    .forward_load        (forward_load),
    .metric_write_address(metric_write_address),
    .backward_valid      (backward_valid),
    .backward_first      (backward_first),
    .backward_load       (backward_load),
    .backward_zero       (backward_zero),
    .metric_read_enable  (metric_read_enable),
    .metric_read_address (metric_read_address),
    .window_ring         (window_ring),
    .window_step         (window_step)
  );

  // Registered outputs hold their value while the timetable is paused
  // between slots, so they are shown only in slot cycles.
  assign sample_read = sample_request && live;
  assign prior_step_request = prior_request && live;

  // RESPONSE TIMING
  // Answers come a fixed number of free clock cycles after the request.
  logic [1:0] sample_pending;
  logic [3:0] prior_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_pending <= '0;
      prior_pending <= '0;
    end else begin
      sample_pending <= {sample_pending[0], sample_read};
      prior_pending <= {prior_pending[2:0], prior_step_request};
    end
  end

  // TARGET SETS
  logic [127:0] expected0;
  logic [127:0] expected1;

  expected_values u_expected0 (
    .clk     (gated_clk),
    .taps    (taps0),
    .expected(expected0)
  );

  expected_values u_expected1 (
    .clk     (gated_clk),
    .taps    (taps1),
    .expected(expected1)
  );

  // SAMPLES
  logic [23:0] warm_sample;
  logic [23:0] forward_sample;
  logic [23:0] backward_sample;

  sample_window u_samples (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .live           (live),
    .capture        (sample_pending[1]),
    .data0          (sample_data0),
    .data1          (sample_data1),
    .warm_element   (warm_element),
    .forward_tap    (forward_tap),
    .warm_sample    (warm_sample),
    .forward_sample (forward_sample),
    .backward_sample(backward_sample)
  );

  // PRIORS
  logic [11:0] forward_prior;
  logic [11:0] backward_prior;
  logic [11:0] llr_prior;

  if (TURBO != 0) begin : g_priors
    logic [11:0] prior_delay [2];

    prior_window u_priors (
      .clk           (clk),
      .gated_clk     (gated_clk),
      .rst           (rst),
      .push          (prior_pending[3]),
      .push_data     (prior_step_data),
      .pop           (prior_pop),
      .address       (prior_address),
      .forward_prior (forward_prior),
      .backward_prior(backward_prior)
    );

    always_ff @(posedge gated_clk) begin
      prior_delay[0] <= backward_prior;
      prior_delay[1] <= prior_delay[0];
    end

    assign llr_prior = prior_delay[1];
  end else begin : g_no_priors
    assign forward_prior = '0;
    assign backward_prior = '0;
    assign llr_prior = '0;
  end

  // BRANCH METRICS
  logic [191:0] warm_branch;
  logic [191:0] forward_branch;
  logic [191:0] backward_branch;

  branch_metric #(
    .PRIOR(0)
  ) u_warm_branch (
    .clk           (gated_clk),
    .sample        (warm_sample),
    .tag           (warm_tag),
    .expected0     (expected0),
    .expected1     (expected1),
    .prior         (12'd0),
    .branch_metrics(warm_branch)
  );

  branch_metric #(
    .PRIOR(TURBO)
  ) u_forward_branch (
    .clk           (gated_clk),
    .sample        (forward_sample),
    .tag           (forward_tag),
    .expected0     (expected0),
    .expected1     (expected1),
    .prior         (forward_prior),
    .branch_metrics(forward_branch)
  );

  branch_metric #(
    .PRIOR(TURBO)
  ) u_backward_branch (
    .clk           (gated_clk),
    .sample        (backward_sample),
    .tag           (backward_tag),
    .expected0     (expected0),
    .expected1     (expected1),
    .prior         (backward_prior),
    .branch_metrics(backward_branch)
  );

  // RECURSIONS
  logic [63:0] warm_next;
  logic [63:0] forward_metrics;
  logic [63:0] backward_metrics;

  acs_radix4 #(
    .BACKWARD(1)
  ) u_warm_acs (
    .clk           (gated_clk),
    .enable        (1'b1),
    .check         (warm_valid && !rst),
    .load          (warm_load),
    .load_metrics  (64'd0),
    .branch_metrics(warm_branch),
    .metrics       (),
    .next          (warm_next)
  );

  // The forward metrics hold between runs, because the next position of a
  // sector continues from them.
  acs_radix4 #(
    .BACKWARD(0)
  ) u_forward_acs (
    .clk           (gated_clk),
    .enable        (forward_valid),
    .check         (forward_valid && !rst),
    .load          (forward_load),
    .load_metrics  (64'd0),
    .branch_metrics(forward_branch),
    .metrics       (forward_metrics),
    .next          ()
  );

  // A backward window starts from the warm-up over the next window, taken in
  // the cycle that the warm-up finishes, or from zeros when the last window
  // of a position has no successor.
  acs_radix4 #(
    .BACKWARD(1)
  ) u_backward_acs (
    .clk           (gated_clk),
    .enable        (1'b1),
    .check         (backward_valid && !rst),
    .load          (backward_load),
    .load_metrics  (backward_zero ? 64'd0 : warm_next),
    .branch_metrics(backward_branch),
    .metrics       (backward_metrics),
    .next          ()
  );

  // FORWARD METRIC MEMORY
  // Two windows of forward metrics, each taken relative to state 0.
  logic [63:0] forward_relative;
  logic [63:0] forward_stored;
  logic [63:0] forward_written;
  logic [63:0] forward_for_llr;

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      forward_relative[8*state +: 8] = forward_metrics[8*state +: 8] - forward_metrics[7:0];
    end
  end

  sram_1r1w u_metrics (
    .clk          (gated_clk),
    .read_enable  (metric_read_enable),
    .read_address (metric_read_address),
    .read_data    (forward_stored),
    .write_enable (forward_valid),
    .write_address(metric_write_address),
    .write_data   (forward_relative)
  );

  // The first backward step of a window needs the forward metrics written
  // in the cycle before, which the memory would read as the old word.
  always_ff @(posedge gated_clk) begin
    forward_written <= forward_relative;
  end

  assign forward_for_llr = backward_first ? forward_written : forward_stored;

  // SOFT OUTPUT
  logic llr_ready;

  llr_unit #(
    .TURBO(TURBO)
  ) u_llr (
    .clk             (gated_clk),
    .rst             (rst),
    .valid_in        (backward_valid),
    .ring_in         (window_ring),
    .step_in         (window_step),
    .forward_metrics (forward_for_llr),
    .backward_metrics(backward_metrics),
    .branch_metrics  (backward_branch),
    .prior           (llr_prior),
    .llr_valid       (llr_ready),
    .llr_ring        (llr_ring),
    .llr_step        (llr_step),
    .llr_data        (llr_data)
  );

  assign llr_valid = llr_ready && live;

endmodule
