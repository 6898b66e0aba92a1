// One offset min-sum check lane, serial over the 24 edges of a layer.
module lane
  import lawu_jdd_pkg::*;
(
  // gated clocks, one per pipeline stage
  input  logic                clk_old,          // edge in the rotate stage
  input  logic                clk_check,        // edge in the check stage
  input  logic                clk_accumulate,   // edge in the accumulate stage
  input  logic                clk_snapshot,     // last edge in the accumulate stage
  input  logic                clk_align,        // edge in the align stage, before the update stage
  input  logic                clk_update,       // edge in the update stage

  // rotate stage
  input  logic [MSG_BITS-1:0] old_message,
  input  logic                old_first_run,
  input  logic [4:0]          old_edge,

  // check stage
  input  logic [APP_BITS-1:0] app,
  output logic [APP_BITS-1:0] q_code_n,         // Q as sign and magnitude, inverted

  // accumulate stage
  input  logic                accumulate_first,
  input  logic                accumulate_last,
  input  logic [4:0]          accumulate_edge,
  output logic [MSG_BITS-1:0] new_message,

  // align and update stages
  input  logic [APP_BITS-1:0] delayed_code,     // Q as sign and magnitude
  input  logic [4:0]          update_edge_next, // edge in the update stage one cycle later
  output logic [APP_BITS-1:0] app_new
);

  localparam logic [5:0] MAGNITUDE_MAX = 6'(APP_MAX);

  // Check magnitudes are limited to 15, so |R| stays at 14 and a saturated
  // APP keeps |Q| of 49 or more. Q itself keeps its full range for the write-back.
  localparam logic [5:0] SEARCH_MAX = 6'd15;

  // The sign registers alternate in polarity along the shift, so that the
  // library's inverting flops pass a sign on without an inverter.
  localparam logic [22:0] CHAIN_POLARITY = 23'h2AAAAA;
  localparam logic [23:0] RESULT_POLARITY = 24'h555555;

  function automatic logic [5:0] offset(input logic [5:0] magnitude);
    return (magnitude == 6'd0) ? 6'd0 : magnitude - 6'd1;
  endfunction

  // Limits a difference that is known to be positive to 63.
  function automatic logic [5:0] limit(input logic [7:0] value);
    return (value[7:6] != 2'b00) ? MAGNITUDE_MAX : value[5:0];
  endfunction

  // Adds a sign-magnitude term to a 7-bit value and saturates to +-63.
  function automatic logic [APP_BITS-1:0] add_saturate(
    input logic [APP_BITS-1:0] value,
    input logic                negative,
    input logic [5:0]          magnitude
  );
    logic signed [7:0] sum;
    sum = negative ? $signed({value[6], value}) - $signed({2'b00, magnitude})
                   : $signed({value[6], value}) + $signed({2'b00, magnitude});
    if (sum > 8'sd63) begin
      return 7'sd63;
    end else if (sum < -8'sd63) begin
      return -7'sd63;
    end
    return sum[APP_BITS-1:0];
  endfunction

  // OLD MESSAGE OF THE EDGE
  logic [5:0]          old_min1;
  logic [5:0]          old_min2;
  logic [4:0]          old_index;
  logic [31:0]         old_signs;        // zero above edge 23
  logic                old_sign;
  logic [5:0]          old_magnitude;
  logic [APP_BITS-1:0] r_old;

  assign old_min1 = old_message[5:0];
  assign old_min2 = old_message[11:6];
  assign old_index = old_message[16:12];
  assign old_signs = {8'd0, old_message[40:17]};

  assign old_sign = (^old_signs) ^ old_signs[old_edge];
  assign old_magnitude = (old_edge == old_index) ? offset(old_min2) : offset(old_min1);

  always_ff @(posedge clk_old) begin
    if (old_first_run) begin
      r_old <= '0;
    end else begin
      r_old <= old_sign ? -{1'b0, old_magnitude} : {1'b0, old_magnitude};
    end
  end

  // Q AS SIGN AND MAGNITUDE
  // Both differences are formed at once, so |Q| needs no negation after the adder.
  logic signed [7:0] difference;
  logic signed [7:0] reverse;
  logic              q_negative_next;
  logic [5:0]        magnitude_next;
  logic              q_negative;
  logic [5:0]        magnitude;

  assign difference = $signed({app[6], app}) - $signed({r_old[6], r_old});
  assign reverse = $signed({r_old[6], r_old}) - $signed({app[6], app});
  assign q_negative_next = difference[7];
  assign magnitude_next = q_negative_next ? limit(reverse) : limit(difference);

  always_ff @(posedge clk_check) begin
    q_code_n <= ~{q_negative_next, magnitude_next};
  end

  assign q_negative = ~q_code_n[6];
  assign magnitude = ~q_code_n[5:0];

  // MINIMUM SEARCH
  logic [5:0]  min1;
  logic [5:0]  min2;
  logic [4:0]  index;
  logic [22:0] sign_chain;       // last 23 edges, newest on top
  logic        parity;
  logic        below_min1;
  logic        below_min2;
  logic [5:0]  min1_next;
  logic [5:0]  min2_next;
  logic [4:0]  index_next;
  logic        parity_next;
  logic [5:0]  min1_offset_next;
  logic [5:0]  min2_offset_next;
  logic [5:0]  search_magnitude;

  assign search_magnitude = (magnitude[5:4] != 2'b00) ? SEARCH_MAX : magnitude;

  assign below_min1 = search_magnitude < min1;
  assign below_min2 = search_magnitude < min2;

  // A tie with min1 keeps the earlier edge as the minimum.
  always_comb begin
    if (accumulate_first) begin
      min1_next = search_magnitude;
      min2_next = SEARCH_MAX;
      index_next = 5'd0;
      parity_next = q_negative;
      min1_offset_next = offset(search_magnitude);
      min2_offset_next = offset(SEARCH_MAX);
    end else begin
      parity_next = parity ^ q_negative;
      if (below_min1) begin
        min1_next = search_magnitude;
        min2_next = min1;
        index_next = accumulate_edge;
        min1_offset_next = offset(search_magnitude);
        min2_offset_next = offset(min1);
      end else if (below_min2) begin
        min1_next = min1;
        min2_next = search_magnitude;
        index_next = index;
        min1_offset_next = offset(min1);
        min2_offset_next = offset(search_magnitude);
      end else begin
        min1_next = min1;
        min2_next = min2;
        index_next = index;
        min1_offset_next = offset(min1);
        min2_offset_next = offset(min2);
      end
    end
  end

  // Signs shift in from the top, so edge k sits in bit k after the last edge.
  always_ff @(posedge clk_accumulate) begin
    min1 <= min1_next;
    min2 <= min2_next;
    index <= index_next;
    sign_chain <= {q_negative ^ CHAIN_POLARITY[22], ~sign_chain[22:1]};
    parity <= parity_next;
  end

  // LAYER RESULT
  // The fields that only feed the store multiplexer are held inverted, which
  // saves inverters behind the library's inverting flops.
  logic [5:0]  result_min1_n;
  logic [5:0]  result_min2_n;
  logic [4:0]  result_index_n;
  logic [4:0]  result_index;
  logic [23:0] result_signs;     // held with RESULT_POLARITY
  logic        result_parity;
  logic [5:0]  result_min1_offset;
  logic [5:0]  result_min2_offset;

  always_ff @(posedge clk_snapshot) begin
    result_min1_n <= ~min1_next;
    result_min2_n <= ~min2_next;
    result_index_n <= ~index_next;
    result_signs <= {q_negative ^ RESULT_POLARITY[23], ~sign_chain};
    result_parity <= parity_next;
    result_min1_offset <= min1_offset_next;
    result_min2_offset <= min2_offset_next;
  end

  assign result_index = ~result_index_n;
  assign new_message = {result_signs ^ RESULT_POLARITY, result_index, ~result_min2_n, ~result_min1_n};

  // ALIGN STAGE
  // Whether the next edge is the minimum one is found here, a cycle ahead, to
  // keep the index compare off the adder path of the update stage.
  logic [APP_BITS-1:0] delayed_q;
  logic                minimum_edge;
  logic                minimum_edge_next;

  always_comb begin
    if (!accumulate_last) begin
      minimum_edge_next = update_edge_next == result_index;
    end else if (below_min1) begin
      minimum_edge_next = update_edge_next == accumulate_edge;
    end else begin
      minimum_edge_next = update_edge_next == index;
    end
  end

  always_ff @(posedge clk_align) begin
    delayed_q <= delayed_code[6] ? -{1'b0, delayed_code[5:0]} : {1'b0, delayed_code[5:0]};
    minimum_edge <= minimum_edge_next;
  end

  // WRITE-BACK VALUE
  logic       new_negative;
  logic [5:0] new_magnitude;

  // The sign of the other 23 edges is the layer parity without this edge's own Q sign.
  assign new_negative = result_parity ^ delayed_q[6];
  assign new_magnitude = minimum_edge ? result_min2_offset : result_min1_offset;

  always_ff @(posedge clk_update) begin
    app_new <= add_saturate(delayed_q, new_negative, new_magnitude);
  end

endmodule
