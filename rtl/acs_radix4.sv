// Eight-state radix-4 add-compare-select recursion with 8-bit modulo metrics.
module acs_radix4 #(
  parameter int BACKWARD = 0
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         check,

  input  logic         load,
  input  logic [63:0]  load_metrics,
  input  logic [191:0] branch_metrics,

  output logic [63:0]  metrics,
  output logic [63:0]  next
);

  // COMPARE
  // a is smaller than b when the sign of the 8-bit a - b is set. The four
  // candidates meet as a tree, (c0, c1) and (c2, c3) and then the two
  // winners, with the left one winning a tie, so the smaller state number
  // wins.
  function automatic logic smaller(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  function automatic logic [7:0] select4(input logic [7:0] c0, input logic [7:0] c1,
                                        input logic [7:0] c2, input logic [7:0] c3);
    logic [7:0] low;
    logic [7:0] high;
    low = smaller(c1, c0) ? c1 : c0;
    high = smaller(c3, c2) ? c3 : c2;
    return smaller(high, low) ? high : low;
  endfunction

  function automatic logic [7:0] metric(input logic [63:0] vector, input int state);
    return vector[8*state +: 8];
  endfunction

  function automatic logic [7:0] branch(input int state, input int t);
    return {2'b00, branch_metrics[6*(4*state + t) +: 6]};
  endfunction

  // RECURSION
  // Forward: state s' = 4*u1 + 2*u0 + s[2] is reached from the four states
  // whose bit 2 equals s'[0]. Backward: state s leaves to s[2] + 2*t.
  // A window's start metrics replace the next state one cycle ahead, so the
  // choice sits behind the compare tree rather than in front of the adders.
  logic [7:0] candidate [8][4];

  always_comb begin
    for (int target = 0; target < 8; target++) begin
      for (int i = 0; i < 4; i++) begin
        if (BACKWARD != 0) begin
          candidate[target][i] = metric(metrics, target/4 + 2*i) + branch(target, i);
        end else begin
          candidate[target][i] = metric(metrics, 4*(target % 2) + i) + branch(4*(target % 2) + i, target/2);
        end
      end
      next[8*target +: 8] = select4(candidate[target][0], candidate[target][1],
                                    candidate[target][2], candidate[target][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      metrics <= load_metrics;
    end else if (enable) begin
      metrics <= next;
    end
  end

  // SPREAD
  // Modulo compares are exact while the eight metrics, and the four
  // candidates of each compare, stay within 127 of each other.
  function automatic int spread(input logic [63:0] vector, input int count);
    int low;
    int high;
    low = 0;
    high = 0;
    for (int index = 1; index < count; index++) begin
      int offset;
      offset = int'(signed'(8'(metric(vector, index) - metric(vector, 0))));
      if (offset < low) begin
        low = offset;
      end
      if (offset > high) begin
        high = offset;
      end
    end
    return high - low;
  endfunction

  function automatic int candidate_spread(input logic [63:0] vector, input logic [191:0] branches);
    int widest;
    widest = 0;
    for (int target = 0; target < 8; target++) begin
      logic [31:0] values;
      int          width;
      for (int i = 0; i < 4; i++) begin
        if (BACKWARD != 0) begin
          values[8*i +: 8] = metric(vector, target/4 + 2*i) + {2'b00, branches[6*(4*target + i) +: 6]};
        end else begin
          values[8*i +: 8] = metric(vector, 4*(target % 2) + i) + {2'b00, branches[6*(4*(4*(target % 2) + i) + target/2) +: 6]};
        end
      end
      width = spread({32'd0, values}, 4);
      if (width > widest) begin
        widest = width;
      end
    end
    return widest;
  endfunction

  assert property (@(posedge clk) check |-> (spread(metrics, 8) < 128))
    else $error("state metric spread reached 128");
  assert property (@(posedge clk) check |-> (candidate_spread(metrics, branch_metrics) < 128))
    else $error("compare candidates 128 or more apart");

endmodule
