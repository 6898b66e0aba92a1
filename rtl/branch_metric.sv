// Three-stage branch metric unit for the 32 branches of one radix-4 trellis step.
module branch_metric #(
  parameter int PRIOR = 0
) (
  input  logic         clk,

  input  logic [23:0]  sample,
  input  logic         tag,
  input  logic [127:0] expected0,
  input  logic [127:0] expected1,
  input  logic [11:0]  prior,

  output logic [191:0] branch_metrics
);

  // STAGE 1: SAMPLES
  logic [23:0] held_sample;
  logic        held_tag;

  always_ff @(posedge clk) begin
    held_sample <= sample;
    held_tag <= tag;
  end

  // STAGE 2: ERROR TERMS OF BOTH READERS
  // Entry 16 * bit + pattern, where bit is 0 for sample 2k and 1 for sample
  // 2k+1, and pattern holds four target bits, newest first. The target set is
  // read a cycle after its tag was taken. That is safe because a set is
  // refilled only when no position in the detectors still uses it.
  logic [127:0] expected;
  logic [4:0]   pair [32];
  logic [6:0]   prior_term [4];

  assign expected = held_tag ? expected1 : expected0;

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        logic [3:0] term [2];
        for (int reader = 0; reader < 2; reader++) begin
          logic signed [9:0] measured;
          logic signed [9:0] reference;
          logic signed [9:0] error;
          measured = 10'(signed'(held_sample[6*(2*reader + bit_index) +: 6]));
          if (pattern < 8) begin
            reference = 10'(signed'(expected[8*(8*reader + pattern) +: 8]));
          end else begin
            reference = -10'(signed'(expected[8*(8*reader + 15 - pattern) +: 8]));
          end
          error = measured - reference;
          if ((error >= 10'sd31) || (error <= -10'sd31)) begin
            term[reader] = 4'd15;
          end else if (error < 0) begin
            term[reader] = 4'((-error) >>> 1);
          end else begin
            term[reader] = 4'(error >>> 1);
          end
        end
        pair[16*bit_index + pattern] <= 5'(term[0]) + 5'(term[1]);
      end
    end
  end

  if (PRIOR != 0) begin : g_prior
    // A bit pays |p| when it disagrees with the sign of its prior p.
    logic [5:0] cost0;
    logic [5:0] cost1;

    assign cost0 = prior[5] ? 6'(-signed'(prior[5:0])) : prior[5:0];
    assign cost1 = prior[11] ? 6'(-signed'(prior[11:6])) : prior[11:6];

    always_ff @(posedge clk) begin
      for (int t = 0; t < 4; t++) begin
        prior_term[t] <= ((t[0] != prior[5]) ? 7'(cost0) : 7'd0)
                       + ((t[1] != prior[11]) ? 7'(cost1) : 7'd0);
      end
    end
  end else begin : g_no_prior
    always_comb begin
      for (int t = 0; t < 4; t++) begin
        prior_term[t] = 7'd0;
      end
    end
  end

  // STAGE 3: BRANCH METRICS
  // Branch (s, t) leaves state s with new bits u0 = t[0] and u1 = t[1]. The
  // clip at 42 keeps the candidates of one compare within 3 x 42 = 126 of
  // each other, which 8-bit modulo compares need.
  localparam logic [6:0] BRANCH_MAX = 7'd42;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 4; t++) begin
        logic [6:0] total;
        total = 7'(pair[8*t[0] + s])
              + 7'(pair[16 + 8*t[1] + 4*t[0] + s/2])
              + prior_term[t];
        branch_metrics[6*(4*s + t) +: 6] <= (total > BRANCH_MAX) ? BRANCH_MAX[5:0] : total[5:0];
      end
    end
  end

endmodule
