// Five-stage soft output unit that turns forward, branch and backward metrics into two LLRs.
module llr_unit #(
  parameter int TURBO = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         valid_in,
  input  logic [2:0]   ring_in,
  input  logic [7:0]   step_in,
  input  logic [63:0]  forward_metrics,
  input  logic [63:0]  backward_metrics,
  input  logic [191:0] branch_metrics,
  input  logic [11:0]  prior,

  output logic         llr_valid,
  output logic [2:0]   llr_ring,
  output logic [7:0]   llr_step,
  output logic [11:0]  llr_data
);

  // CONTROL PIPELINE
  logic [4:0]  valid;
  logic [2:0]  ring [5];
  logic [7:0]  step [5];
  logic [11:0] prior_pipe [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], valid_in};
    end
  end

  always_ff @(posedge clk) begin
    ring[0] <= ring_in;
    step[0] <= step_in;
    prior_pipe[0] <= prior;
    for (int stage = 1; stage < 5; stage++) begin
      ring[stage] <= ring[stage-1];
      step[stage] <= step[stage-1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      prior_pipe[stage] <= prior_pipe[stage-1];
    end
  end

  assign llr_valid = valid[4];
  assign llr_ring = ring[4];
  assign llr_step = step[4];

  // STAGE 0: METRICS RELATIVE TO STATE 0
  // The forward metrics arrive from memory already taken relative to state 0.
  logic signed [7:0] alpha [8];
  logic signed [7:0] beta [8];
  logic [5:0]        gamma [32];

  always_ff @(posedge clk) begin
    for (int state = 0; state < 8; state++) begin
      alpha[state] <= forward_metrics[8*state +: 8];
      beta[state] <= backward_metrics[8*state +: 8] - backward_metrics[7:0];
    end
    for (int index = 0; index < 32; index++) begin
      gamma[index] <= branch_metrics[6*index +: 6];
    end
  end

  function automatic logic signed [9:0] lesser(input logic signed [9:0] a, input logic signed [9:0] b);
    return (a < b) ? a : b;
  endfunction

  // STAGE 1: BRANCH SUMS
  // Branch (s, t) ends in state 2*t + s[2]. Group t holds the eight
  // branches with u0 = t[0] and u1 = t[1].
  function automatic logic signed [9:0] branch_sum(input int s, input int t);
    return 10'(alpha[s]) + 10'(beta[2*t + s/4]) + 10'(signed'({1'b0, gamma[4*s + t]}));
  endfunction

  logic signed [9:0] sum [32];                  // branch (s, t) at 8*t + s

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 8; s++) begin
        sum[8*t + s] <= branch_sum(s, t);
      end
    end
  end

  // STAGE 2: MINIMUM OF FOUR STATES
  logic signed [9:0] quad_minimum [8];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int half = 0; half < 2; half++) begin
        quad_minimum[2*t + half] <= lesser(lesser(sum[8*t + 4*half], sum[8*t + 4*half + 1]),
                                           lesser(sum[8*t + 4*half + 2], sum[8*t + 4*half + 3]));
      end
    end
  end

  // STAGE 3: MINIMUM PER GROUP AND PER BIT VALUE
  logic signed [9:0] group_minimum [4];
  logic signed [9:0] bit_minimum [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      group_minimum[t] = lesser(quad_minimum[2*t], quad_minimum[2*t + 1]);
    end
  end

  always_ff @(posedge clk) begin
    bit_minimum[0] <= lesser(group_minimum[0], group_minimum[2]);
    bit_minimum[1] <= lesser(group_minimum[1], group_minimum[3]);
    bit_minimum[2] <= lesser(group_minimum[0], group_minimum[1]);
    bit_minimum[3] <= lesser(group_minimum[2], group_minimum[3]);
  end

  // STAGE 4: LLR AND EXTRINSIC
  // bit_minimum holds u0 = 0, u0 = 1, u1 = 0, u1 = 1 in that order.
  function automatic logic [5:0] clip31(input logic signed [11:0] value);
    if (value > 12'sd31) begin
      return 6'd31;
    end else if (value < -12'sd31) begin
      return 6'(-31);
    end else begin
      return value[5:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      logic signed [11:0] value;
      value = 12'(bit_minimum[2*bit_index + 1]) - 12'(bit_minimum[2*bit_index]);
      if (TURBO != 0) begin
        value = value - 12'(signed'(prior_pipe[3][6*bit_index +: 6]));
      end
      llr_data[6*bit_index +: 6] <= clip31(value);
    end
  end

endmodule
