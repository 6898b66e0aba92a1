// Registered barrel rotator of one column block between CB order and lane order.
module rotator
  import lawu_jdd_pkg::*;
#(
  parameter bit INVERSE = 1'b0     // 0: lane i takes CB bit i+shift, 1: CB bit i+shift takes lane i
) (
  input  logic               clk,
  input  logic [4:0]         shift,
  input  logic [CB_BITS-1:0] data_in,
  output logic [CB_BITS-1:0] data_out
);

  logic [APP_BITS-1:0] level [6][Z];

  // LOG SHIFTER
  always_comb begin
    for (int i = 0; i < Z; i++) begin
      level[0][i] = data_in[APP_BITS*i +: APP_BITS];
    end

    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < Z; i++) begin
        if (!shift[s]) begin
          level[s+1][i] = level[s][i];
        end else if (INVERSE) begin
          level[s+1][i] = level[s][(i - (1 << s)) & (Z - 1)];
        end else begin
          level[s+1][i] = level[s][(i + (1 << s)) & (Z - 1)];
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    for (int i = 0; i < Z; i++) begin
      data_out[APP_BITS*i +: APP_BITS] <= level[5][i];
    end
  end

endmodule
