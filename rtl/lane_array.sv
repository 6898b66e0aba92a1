// Thirty-two check lanes with their rotators, Q delay line and message buffers.
module lane_array
  import lawu_jdd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // operands, two cycles after the read request
  input  logic                   operand_valid,
  input  logic [CB_BITS-1:0]     operand_data,
  input  logic [4:0]             operand_edge,
  input  logic [4:0]             operand_shift,
  input  logic                   operand_absent,
  input  logic                   operand_first_run,

  // old messages of the next layer
  input  logic                   msg_load_valid,
  input  logic [3:0]             msg_load_index,
  input  logic [3*MSG_BITS-1:0]  msg_load_data,

  // write-back, 31 cycles after the read request
  output logic                   wb_valid,
  output logic [4:0]             wb_edge,
  output logic [CB_BITS-1:0]     wb_data,

  // new messages of the finished layer
  output logic                   msg_store_valid,
  output logic [3:0]             msg_store_index,
  output logic [3*MSG_BITS-1:0]  msg_store_data
);

  // Message timing, with t0 the read request of edge 0 of a layer:
  // - Word w of the layer's old messages may arrive in any cycle from t0-22 to
  //   t0+1, in any order, one word a cycle.
  // - Word w of its new messages leaves at exactly t0+32+2w, so the stores
  //   take every other cycle from t0+32 to t0+52. The check memory reads must
  //   use the cycles between them, whose parity changes after an odd bubble.

  // The library's flops have only an inverted output, so several registers
  // hold the complement of their value (names ending in _n) where that saves
  // inverters in synthesis.

  localparam int LAST_EDGE = EDGES - 1;
  localparam int STORE_LAST_PHASE = 2 * MSG_WORDS;

  // OPERAND REGISTER
  logic                  in_valid;
  logic [CB_BITS-1:0]    in_data;
  logic [4:0]            in_edge;
  logic [4:0]            in_shift;
  logic                  in_absent;
  logic                  in_first_run;
  logic                  in_clk;

  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (operand_valid),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= operand_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= operand_data;
    in_edge <= operand_edge;
    in_shift <= operand_shift;
    in_absent <= operand_absent;
    in_first_run <= operand_first_run;
  end

  // MESSAGE BUFFERS
  logic [MSG_BITS-1:0] next_message [Z];
  logic [MSG_BITS-1:0] old_message_n [Z];
  logic [MSG_WORDS-1:0] load_clk;
  logic                 old_clk;

  for (genvar w = 0; w < MSG_WORDS; w++) begin : g_load
    clock_gate u_load_gate (
      .clk        (clk),
      .enable     (msg_load_valid && (msg_load_index == 4'(w))),
      .test_enable(scan_en),
      .gated_clk  (load_clk[w])
    );

    for (genvar j = 0; j < 3; j++) begin : g_check
      if (3 * w + j < Z) begin : g_used
        logic [MSG_BITS-1:0] message;

        always_ff @(posedge load_clk[w]) begin
          message <= msg_load_data[MSG_BITS*j +: MSG_BITS];
        end

        assign next_message[3*w+j] = message;
      end
    end
  end

  // The old messages move over when edge 0 arrives. A load in that same cycle
  // already belongs to the layer after.
  clock_gate u_old_gate (
    .clk        (clk),
    .enable     (operand_valid && (operand_edge == 5'd0)),
    .test_enable(scan_en),
    .gated_clk  (old_clk)
  );

  always_ff @(posedge old_clk) begin
    for (int i = 0; i < Z; i++) begin
      old_message_n[i] <= ~next_message[i];
    end
  end

  // ROTATE STAGE
  logic [CB_BITS-1:0] rotate_in;
  logic [CB_BITS-1:0] rotated_n;
  logic               rotate_clk;
  logic               rotate_valid;
  logic [4:0]         rotate_edge;
  logic [4:0]         rotate_shift;
  logic               rotate_absent;

  clock_gate u_rotate_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (rotate_clk)
  );

  // An absent edge reads +63 on every bit, which no rotation changes.
  assign rotate_in = in_absent ? {Z{7'(APP_MAX)}} : in_data;

  rotator #(
    .INVERSE(1'b0)
  ) u_forward (
    .clk     (rotate_clk),
    .shift   (in_shift),
    .data_in (~rotate_in),
    .data_out(rotated_n)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= in_valid;
    end
  end

  always_ff @(posedge rotate_clk) begin
    rotate_edge <= in_edge;
    rotate_shift <= in_shift;
    rotate_absent <= in_absent;
  end

  // CHECK STAGE
  logic       check_clk;
  logic       check_valid;
  logic [4:0] check_edge;
  logic       check_first;
  logic       check_last;
  logic [4:0] check_shift;
  logic       check_absent;

  clock_gate u_check_gate (
    .clk        (clk),
    .enable     (rotate_valid),
    .test_enable(scan_en),
    .gated_clk  (check_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= rotate_valid;
    end
  end

  always_ff @(posedge check_clk) begin
    check_edge <= rotate_edge;
    check_first <= rotate_edge == 5'd0;
    check_last <= rotate_edge == 5'(LAST_EDGE);
    check_shift <= rotate_shift;
    check_absent <= rotate_absent;
  end

  // ACCUMULATE STAGE
  logic accumulate_clk;
  logic snapshot_clk;
  logic layer_done;

  assign layer_done = check_valid && check_last;

  clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (check_valid),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (layer_done),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  // Q DELAY LINE
  logic [CB_BITS-1:0] q_code_all_n;
  logic [CB_BITS-1:0] line_code_all_n;
  logic               line_valid;
  logic [4:0]         line_shift;
  logic               line_absent;

  q_delay_line #(
    .WIDTH(CB_BITS + 6),
    .DEPTH(EDGES - 1)
  ) u_q_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (check_valid),
    .in_data  ({check_shift, check_absent, q_code_all_n}),
    .out_valid(line_valid),
    .out_data ({line_shift, line_absent, line_code_all_n})
  );

  // ALIGN STAGE
  // The lanes turn Q back into two's complement here, as the last of the 24
  // delay stages.
  logic       align_clk;
  logic       delayed_valid;
  logic [4:0] delayed_shift;
  logic       delayed_absent;

  clock_gate u_align_gate (
    .clk        (clk),
    .enable     (line_valid),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= line_valid;
    end
  end

  always_ff @(posedge align_clk) begin
    delayed_shift <= line_shift;
    delayed_absent <= line_absent;
  end

  // UPDATE STAGE
  // The 24 edges of a layer leave the delay line back to back, so a counter
  // gives the edge index without carrying it down the line.
  logic [4:0]         update_edge;
  logic [4:0]         update_edge_next;
  logic               update_clk;
  logic [CB_BITS-1:0] app_new_all;
  logic               app_valid;
  logic [4:0]         app_edge;
  logic [4:0]         app_shift;
  logic               app_absent;

  assign update_edge_next = (delayed_valid && (update_edge != 5'(LAST_EDGE))) ? update_edge + 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_edge <= 5'd0;
    end else begin
      update_edge <= update_edge_next;
    end
  end

  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (delayed_valid),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      app_valid <= 1'b0;
    end else begin
      app_valid <= delayed_valid;
    end
  end

  always_ff @(posedge update_clk) begin
    app_edge <= update_edge;
    app_shift <= delayed_shift;
    app_absent <= delayed_absent;
  end

  // LANES
  logic [MSG_BITS-1:0] new_message [Z];

  for (genvar i = 0; i < Z; i++) begin : g_lane
    lane u_lane (
      .clk_old         (rotate_clk),
      .clk_check       (check_clk),
      .clk_accumulate  (accumulate_clk),
      .clk_snapshot    (snapshot_clk),
      .clk_align       (align_clk),
      .clk_update      (update_clk),
      .old_message     (~old_message_n[i]),
      .old_first_run   (in_first_run),
      .old_edge        (in_edge),
      .app             (~rotated_n[APP_BITS*i +: APP_BITS]),
      .q_code_n        (q_code_all_n[APP_BITS*i +: APP_BITS]),
      .accumulate_first(check_first),
      .accumulate_last (layer_done),
      .accumulate_edge (check_edge),
      .new_message     (new_message[i]),
      .delayed_code    (~line_code_all_n[APP_BITS*i +: APP_BITS]),
      .update_edge_next(update_edge_next),
      .app_new         (app_new_all[APP_BITS*i +: APP_BITS])
    );
  end

  // WRITE-BACK STAGE
  logic               wb_clk;
  logic [CB_BITS-1:0] wb_data_n;

  clock_gate u_wb_gate (
    .clk        (clk),
    .enable     (app_valid && !app_absent),
    .test_enable(scan_en),
    .gated_clk  (wb_clk)
  );

  rotator #(
    .INVERSE(1'b1)
  ) u_inverse (
    .clk     (wb_clk),
    .shift   (app_shift),
    .data_in (~app_new_all),
    .data_out(wb_data_n)
  );

  assign wb_data = ~wb_data_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= app_valid && !app_absent;
    end
  end

  always_ff @(posedge wb_clk) begin
    wb_edge <= app_edge;
  end

  // MESSAGE STORE
  logic [3*MSG_BITS-1:0] store_word [16];
  logic [3*MSG_BITS-1:0] msg_store_data_n;
  logic                  store_busy;
  logic [4:0]            store_phase;
  logic                  store_slot;
  logic [3:0]            store_index;
  logic                  store_clk;

  for (genvar w = 0; w < 16; w++) begin : g_store_word
    for (genvar j = 0; j < 3; j++) begin : g_check
      if (w < MSG_WORDS && 3 * w + j < Z) begin : g_used
        assign store_word[w][MSG_BITS*j +: MSG_BITS] = new_message[3*w+j];
      end else begin : g_unused
        assign store_word[w][MSG_BITS*j +: MSG_BITS] = '0;
      end
    end
  end

  // Phase 0 is the cycle after the last edge is accumulated. Word w is
  // selected in phase 2+2w and leaves one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_busy <= 1'b0;
      store_phase <= 5'd0;
    end else if (layer_done) begin
      store_busy <= 1'b1;
      store_phase <= 5'd0;
    end else if (store_busy) begin
      store_busy <= store_phase != 5'(STORE_LAST_PHASE);
      store_phase <= store_phase + 5'd1;
    end
  end

  assign store_slot = store_busy && (store_phase >= 5'd2) && !store_phase[0];
  assign store_index = 4'((store_phase - 5'd2) >> 1);

  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (store_slot),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_store_valid <= 1'b0;
    end else begin
      msg_store_valid <= store_slot;
    end
  end

  always_ff @(posedge store_clk) begin
    msg_store_index <= store_index;
    msg_store_data_n <= ~store_word[store_index];
  end

  assign msg_store_data = ~msg_store_data_n;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst)
    operand_valid |-> operand_edge <= 5'(LAST_EDGE))
    else $error("lane_array: edge index %0d out of range", operand_edge);

  assert property (@(posedge clk) disable iff (rst)
    operand_valid && (operand_edge != 5'(LAST_EDGE)) |=> operand_valid && (operand_edge == $past(operand_edge) + 5'd1))
    else $error("lane_array: the reads of a layer are not back to back");

  assert property (@(posedge clk) disable iff (rst)
    operand_valid && (operand_edge != 5'd0) |-> $past(operand_valid))
    else $error("lane_array: a layer did not start at edge 0");

  assert property (@(posedge clk) disable iff (rst)
    msg_load_valid |-> msg_load_index < 4'(MSG_WORDS))
    else $error("lane_array: message word %0d out of range", msg_load_index);

  assert property (@(posedge clk) disable iff (rst)
    layer_done |-> !store_busy)
    else $error("lane_array: a layer finished before the last one was stored");

endmodule
