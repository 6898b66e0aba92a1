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

  // STAGE 1: CLIPPED ERROR MAGNITUDES
  // Entry 16 * (2 * reader + bit) + pattern, where bit is 0 for sample 2k
  // and 1 for sample 2k+1, and pattern holds four target bits, newest first.
  logic [127:0] expected;
  logic [4:0]   magnitude [64];

  assign expected = tag ? expected1 : expected0;

  always_ff @(posedge clk) begin
    for (int reader = 0; reader < 2; reader++) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        for (int pattern = 0; pattern < 16; pattern++) begin
          logic signed [9:0] measured;
          logic signed [9:0] reference;
          logic signed [9:0] error;
          measured = 10'(signed'(sample[6*(2*reader + bit_index) +: 6]));
          if (pattern < 8) begin
            reference = 10'(signed'(expected[8*(8*reader + pattern) +: 8]));
          end else begin
            reference = -10'(signed'(expected[8*(8*reader + 15 - pattern) +: 8]));
          end
          error = measured - reference;
          if ((error >= 10'sd31) || (error <= -10'sd31)) begin
            magnitude[16*(2*reader + bit_index) + pattern] <= 5'd31;
          end else if (error < 0) begin
            magnitude[16*(2*reader + bit_index) + pattern] <= 5'(-error);
          end else begin
            magnitude[16*(2*reader + bit_index) + pattern] <= 5'(error);
          end
        end
      end
    end
  end

  // STAGE 2: SQUARES OF BOTH READERS AND THE PRIOR TERM
  // A pair sum above 1023 is held at 1023, which still clips the branch
  // metric.
  logic [9:0] pair [32];
  logic [6:0] prior_term [4];

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        logic [10:0] sum;
        sum = 11'(magnitude[16*bit_index + pattern] * magnitude[16*bit_index + pattern])
            + 11'(magnitude[16*(2 + bit_index) + pattern] * magnitude[16*(2 + bit_index) + pattern]);
        pair[16*bit_index + pattern] <= sum[10] ? 10'd1023 : sum[9:0];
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
  // prior term is added before the shift as 16 times its value. The clip at
  // 42 keeps the candidates of one compare within 3 x 42 = 126 of each
  // other, which 8-bit modulo compares need.
  localparam logic [7:0] BRANCH_MAX = 8'd42;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 4; t++) begin
        logic [11:0] total;
        total = 12'(pair[8*t[0] + s])
              + 12'(pair[16 + 8*t[1] + 4*t[0] + s/2])
              + {1'b0, prior_term[t], 4'd0};
        branch_metrics[6*(4*s + t) +: 6] <= (total[11:4] > BRANCH_MAX) ? BRANCH_MAX[5:0] : total[9:4];
      end
    end
  end

endmodule
