// Slot timetable, window sweep and APP memory traffic of the decoder.
module scheduler (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // INGEST
  input  logic                position_done,
  input  logic                position_sof,
  input  logic                partial,
  input  logic                pair_taken,
  input  logic                discard,
  output logic [1:0]          arrive_ring,

  // SLOT
  output logic                slot_start,
  output logic [7:0]          cycle,

  // FIRST-PASS DETECTOR
  output logic                first_run_valid,
  output logic                first_run_first,
  output logic                first_run_tag,
  output logic [2:0]          first_run_ring,
  output logic                first_next_valid,
  input  logic                first_llr_valid,
  input  logic [2:0]          first_llr_ring,
  input  logic [7:0]          first_llr_step,
  input  logic [11:0]         first_llr_data,

  // TURBO DETECTOR
  output logic                turbo_run_valid,
  output logic                turbo_run_first,
  output logic                turbo_run_tag,
  output logic [2:0]          turbo_run_ring,
  output logic                turbo_next_valid,
  input  logic                turbo_llr_valid,
  input  logic [2:0]          turbo_llr_ring,
  input  logic [7:0]          turbo_llr_step,
  input  logic [11:0]         turbo_llr_data,
  input  logic                prior_step_request,
  input  logic [2:0]          prior_step_ring,
  input  logic [7:0]          prior_step_index,
  output logic [11:0]         prior_step_data,

  // LANES
  output logic                operand_valid,
  output logic [223:0]        operand_data,
  output logic [4:0]          operand_edge,
  output logic [4:0]          operand_shift,
  output logic                operand_absent,
  output logic                operand_first_run,
  output logic                msg_load_valid,
  output logic [3:0]          msg_load_index,
  output logic [122:0]        msg_load_data,
  input  logic                wb_valid,
  input  logic [4:0]          wb_edge,
  input  logic [223:0]        wb_data,
  input  logic                msg_store_valid,
  input  logic [3:0]          msg_store_index,
  input  logic [122:0]        msg_store_data,

  // REGISTER FILE
  output logic                w0_valid,
  output logic [6:0]          w0_tag,
  output logic [223:0]        w0_data,
  output logic                w0_clean,
  output logic                w1_valid,
  output logic [6:0]          w1_tag,
  output logic [223:0]        w1_data,
  output logic                w1_clean,
  output logic [6:0]          r0_tag,
  input  logic                r0_hit,
  input  logic [223:0]        r0_data,
  output logic [6:0]          r2_tag,
  input  logic                r2_hit,
  input  logic [223:0]        r2_data,
  output logic [3:0]          bank_free,
  input  logic [3:0]          dirty_count,
  input  logic                r1_valid,
  input  logic [6:0]          r1_tag,
  output logic                r1_accept,
  output logic                r2_drain_enable,
  input  logic                r2_drain_valid,
  input  logic [6:0]          r2_drain_tag,
  output logic                r2_drain_accept,
  input  logic [3:0]          drain_bank,
  input  logic [3:0][6:0]     drain_tag,
  input  logic [3:0][223:0]   drain_data,
  output logic                invalidate_valid,
  output logic [2:0]          invalidate_ring,

  // OUTPUT STAGE
  input  logic                out_read_request,
  input  logic [6:0]          out_read_tag,
  output logic                out_read_grant,
  output logic [223:0]        out_read_data,
  output logic                leave_valid,
  output logic [2:0]          leave_ring,
  output logic [7:0]          leave_sector,
  output logic [6:0]          leave_index,
  output logic                leave_first,
  output logic                leave_last,
  output logic                overwrite_valid,
  output logic [2:0]          overwrite_ring,

  // REGISTERS
  input  logic                sof_set_select,
  output logic [1:0]          busy_set_mask,
  output logic                sector_done,

  // APP BANKS
  output logic [3:0]          bank_enable,
  output logic [3:0]          bank_write,
  output logic [3:0][5:0]     bank_address,
  output logic [3:0][223:0]   bank_write_data,
  input  logic [3:0][223:0]   bank_read_data,

  // CHECK MEMORY
  output logic                chk_enable,
  output logic                chk_write,
  output logic [7:0]          chk_address,
  output logic [127:0]        chk_write_data,
  input  logic [127:0]        chk_read_data,

  // EXTRINSIC MEMORY
  output logic                ext_enable,
  output logic                ext_write,
  output logic [7:0]          ext_address,
  output logic [127:0]        ext_write_data,
  input  logic [127:0]        ext_read_data
);

  // SLOTS AND ENTRIES
  logic       advance;
  logic [2:0] slot_number;
  logic [7:0] entry_valid;
  logic [6:0] age_valid;
  logic [6:0] age_link;

  slot_control u_slot (
    .clk             (clk),
    .rst             (rst),
    .position_done   (position_done),
    .position_sof    (position_sof),
    .partial         (partial),
    .pair_taken      (pair_taken),
    .discard         (discard),
    .arrive_ring     (arrive_ring),
    .advance         (advance),
    .slot_start      (slot_start),
    .cycle           (cycle),
    .slot_number     (slot_number),
    .entry_valid     (entry_valid),
    .age_valid       (age_valid),
    .age_link        (age_link),
    .sof_set_select  (sof_set_select),
    .busy_set_mask   (busy_set_mask),
    .first_run_valid (first_run_valid),
    .first_run_first (first_run_first),
    .first_run_tag   (first_run_tag),
    .first_run_ring  (first_run_ring),
    .first_next_valid(first_next_valid),
    .turbo_run_valid (turbo_run_valid),
    .turbo_run_first (turbo_run_first),
    .turbo_run_tag   (turbo_run_tag),
    .turbo_run_ring  (turbo_run_ring),
    .turbo_next_valid(turbo_next_valid),
    .leave_valid     (leave_valid),
    .leave_ring      (leave_ring),
    .leave_sector    (leave_sector),
    .leave_index     (leave_index),
    .leave_first     (leave_first),
    .leave_last      (leave_last),
    .sector_done     (sector_done)
  );

  // LAYER SWEEP
  logic             read_active;
  logic [3:0]       read_layer;
  logic [4:0]       read_edge;
  logic             read_layer_valid;
  logic [6:0]       read_tag;
  logic             layer_read_valid;
  logic             next_read_valid;
  logic [1:0]       next_read_bank;
  logic             writeback_next_expected;
  logic [1:0]       writeback_next_bank;
  logic             writeback_expected;
  logic [4:0]       writeback_edge;
  logic [30:0][7:0] layer_in_flight;

  layer_sequencer u_layers (
    .clk               (clk),
    .rst               (rst),
    .advance           (advance),
    .slot_number       (slot_number),
    .age_valid         (age_valid),
    .age_link          (age_link),
    .read_active       (read_active),
    .read_layer        (read_layer),
    .read_edge         (read_edge),
    .read_layer_valid  (read_layer_valid),
    .read_tag          (read_tag),
    .bank_read_valid   (layer_read_valid),
    .next_read_valid   (next_read_valid),
    .next_read_bank    (next_read_bank),
    .bank_read_data    (bank_read_data),
    .r0_tag            (r0_tag),
    .r0_hit            (r0_hit),
    .r0_data           (r0_data),
    .operand_valid     (operand_valid),
    .operand_data      (operand_data),
    .operand_edge      (operand_edge),
    .operand_shift     (operand_shift),
    .operand_absent    (operand_absent),
    .operand_first_run (operand_first_run),
    .writeback_expected(writeback_expected),
    .writeback_tag     (w0_tag),
    .writeback_edge    (writeback_edge),
    .writeback_next_expected(writeback_next_expected),
    .writeback_next_bank(writeback_next_bank),
    .in_flight         (layer_in_flight)
  );

  message_control u_messages (
    .clk             (clk),
    .rst             (rst),
    .slot_number     (slot_number),
    .entry_valid     (entry_valid),
    .read_active     (read_active),
    .read_layer      (read_layer),
    .read_edge       (read_edge),
    .read_layer_valid(read_layer_valid),
    .msg_load_valid  (msg_load_valid),
    .msg_load_index  (msg_load_index),
    .msg_load_data   (msg_load_data),
    .msg_store_valid (msg_store_valid),
    .msg_store_index (msg_store_index),
    .msg_store_data  (msg_store_data),
    .chk_enable      (chk_enable),
    .chk_write       (chk_write),
    .chk_address     (chk_address),
    .chk_write_data  (chk_write_data),
    .chk_read_data   (chk_read_data)
  );

  assign w0_valid = wb_valid;
  assign w0_data = wb_data;

  // APP LOOKUP
  // Merge, snapshot and output reads share register-file port R2. It looks
  // up the CB in the cycle of its bank read, and the hit is registered to meet
  // the bank data in the next cycle. A write to the CB in the read cycle would
  // be a read of a CB in flight, so the two see the same value. R2 drains
  // only in other cycles.
  logic         merge_read_request;
  logic [6:0]   merge_read_tag;
  logic         merge_read_grant;
  logic         merge_read_access;
  logic         snapshot_read_request;
  logic         snapshot_read_after_write;
  logic [6:0]   snapshot_read_tag;
  logic         snapshot_read_grant;
  logic         snapshot_read_access;
  logic         output_read_request;
  logic         output_read_access;
  logic         access;
  logic [6:0]   access_tag;
  logic [1:0]   lookup_bank;
  logic         lookup_hit;
  logic [223:0] lookup_data;
  logic [223:0] lookup_bank_data;
  logic [223:0] app_lookup_data;

  always_ff @(posedge clk) begin
    if (merge_read_grant) begin
      access_tag <= merge_read_tag;
    end else if (snapshot_read_grant) begin
      access_tag <= snapshot_read_tag;
    end else begin
      access_tag <= out_read_tag;
    end
    lookup_bank <= access_tag[1:0];
    lookup_hit <= r2_hit;
    lookup_data <= r2_data;
  end

  assign access = merge_read_access || snapshot_read_access || output_read_access;
  assign r2_tag = access_tag;
  assign r2_drain_enable = !access;
  assign lookup_bank_data = bank_read_data[lookup_bank];
  assign app_lookup_data = lookup_hit ? lookup_data : lookup_bank_data;

  // The output stage holds its request until it sees the access, so the
  // request is not granted a second time in that cycle.
  assign output_read_request = out_read_request && !output_read_access;
  assign out_read_grant = output_read_access;

  always_ff @(posedge clk) begin
    out_read_data <= app_lookup_data;
  end

  // DRAINS OWED
  // A write that misses its bank leaves a dirty entry, which only a drain into
  // a free bank cleans. Until the drains of a bank catch up, requests below
  // W1 leave that bank free, so the register file cannot fill with dirty
  // entries. A write over a dirty entry is counted twice, so the counts are
  // cleared whenever the register file holds no dirty entry.
  logic [3:0][2:0] drain_owed;
  logic [3:0]      drain_reserve;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_owed <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic [2:0] owed;
        owed = (dirty_count == 4'd0) ? 3'd0 : drain_owed[b];
        if (w0_valid && !w0_clean && (w0_tag[1:0] == 2'(b)) && (owed != 3'd7)) begin
          owed = owed + 3'd1;
        end
        if (w1_valid && !w1_clean && (w1_tag[1:0] == 2'(b)) && (owed != 3'd7)) begin
          owed = owed + 3'd1;
        end
        if (r1_accept && (r1_tag[1:0] == 2'(b)) && (owed != 3'd0)) begin
          owed = owed - 3'd1;
        end
        if (r2_drain_accept && (r2_drain_tag[1:0] == 2'(b)) && (owed != 3'd0)) begin
          owed = owed - 3'd1;
        end
        drain_owed[b] <= owed;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_reserve[b] = drain_owed[b] != 3'd0;
    end
  end

  // BANKS TAKEN IN THE NEXT CYCLE
  // The merge and the snapshot choose their next CB among banks that the
  // requests above them leave free, so they lose fewer cycles to conflicts.
  logic       snapshot_write_request;
  logic [6:0] snapshot_write_tag;
  logic       prior_read_request;
  logic [6:0] prior_read_tag;
  logic       update_write_request;
  logic [6:0] update_write_tag;
  logic       update_read_request;
  logic [6:0] update_read_tag;
  logic       first_bank_request;
  logic [6:0] first_bank_tag;
  logic       w1_next_valid;
  logic [1:0] w1_next_bank;
  logic [3:0] busy_next;
  logic [3:0] merge_busy_next;
  logic [3:0] snapshot_busy_next;

  function automatic logic [3:0] bank_of(input logic valid, input logic [1:0] bank);
    return valid ? 4'b0001 << bank : 4'b0000;
  endfunction

  assign busy_next = drain_reserve
                     | bank_of(next_read_valid, next_read_bank)
                     | bank_of(writeback_next_expected, writeback_next_bank)
                     | bank_of(w1_next_valid, w1_next_bank)
                     | bank_of(first_bank_request, first_bank_tag[1:0])
                     | bank_of(update_write_request, update_write_tag[1:0])
                     | bank_of(prior_read_request, prior_read_tag[1:0]);
  assign merge_busy_next = busy_next | bank_of(merge_read_request, merge_read_tag[1:0]);
  assign snapshot_busy_next = merge_busy_next | bank_of(snapshot_write_request, snapshot_write_tag[1:0]);

  // TURBO PRIORS
  logic [223:0] snapshot_write_data;
  logic         snapshot_write_grant;
  logic         prior_read_grant;
  logic         prior_ext_request;
  logic [7:0]   prior_ext_address;
  logic         prior_ext_grant;

  turbo_feeder u_feeder (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .slot_start               (slot_start),
    .busy_next                (snapshot_busy_next),
    .slot_number              (slot_number),
    .cycle                    (cycle),
    .entry_valid              (entry_valid),
    .turbo_run_valid          (turbo_run_valid),
    .snapshot_read_request    (snapshot_read_request),
    .snapshot_read_after_write(snapshot_read_after_write),
    .snapshot_read_tag        (snapshot_read_tag),
    .snapshot_read_grant      (snapshot_read_grant),
    .app_lookup_data          (app_lookup_data),
    .snapshot_write_request   (snapshot_write_request),
    .snapshot_write_tag       (snapshot_write_tag),
    .snapshot_write_data      (snapshot_write_data),
    .snapshot_write_grant     (snapshot_write_grant),
    .prior_read_request       (prior_read_request),
    .prior_read_tag           (prior_read_tag),
    .prior_read_grant         (prior_read_grant),
    .bank_read_data           (bank_read_data),
    .ext_request              (prior_ext_request),
    .ext_address              (prior_ext_address),
    .ext_grant                (prior_ext_grant),
    .ext_read_data            (ext_read_data),
    .prior_step_request       (prior_step_request),
    .prior_step_ring          (prior_step_ring),
    .prior_step_index         (prior_step_index),
    .prior_step_data          (prior_step_data)
  );

  // TURBO UPDATES
  logic         update_ext_request;
  logic [7:0]   update_ext_address;
  logic         update_ext_grant;
  logic [223:0] update_write_data;
  logic         update_write_grant;

  turbo_packer u_turbo_packer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .slot_start          (slot_start),
    .slot_number         (slot_number),
    .cycle               (cycle),
    .entry_valid         (entry_valid),
    .llr_valid           (turbo_llr_valid),
    .llr_ring            (turbo_llr_ring),
    .llr_step            (turbo_llr_step),
    .llr_data            (turbo_llr_data),
    .ext_request         (update_ext_request),
    .ext_address         (update_ext_address),
    .ext_grant           (update_ext_grant),
    .ext_read_data       (ext_read_data),
    .update_write_request(update_write_request),
    .update_write_tag    (update_write_tag),
    .update_write_data   (update_write_data),
    .update_write_grant  (update_write_grant)
  );

  // MERGES
  logic            update_read_grant;
  logic            update_read_after_merge;
  logic [2:0][7:0] merge_in_flight;

  merge_engine u_merge (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .slot_start         (slot_start),
    .busy_next          (merge_busy_next),
    .slot_number        (slot_number),
    .cycle              (cycle),
    .entry_valid        (entry_valid),
    .update_read_request(update_read_request),
    .update_read_tag    (update_read_tag),
    .update_read_after_merge(update_read_after_merge),
    .update_read_grant  (update_read_grant),
    .bank_read_data     (bank_read_data),
    .merge_read_request (merge_read_request),
    .merge_read_tag     (merge_read_tag),
    .merge_read_grant   (merge_read_grant),
    .lookup_hit         (lookup_hit),
    .lookup_data        (lookup_data),
    .lookup_bank_data   (lookup_bank_data),
    .w1_valid           (w1_valid),
    .w1_tag             (w1_tag),
    .w1_data            (w1_data),
    .w1_next_valid      (w1_next_valid),
    .w1_next_bank       (w1_next_bank),
    .merge_in_flight    (merge_in_flight)
  );

  // FIRST-PASS WRITES
  logic [223:0] first_bank_data;
  logic         first_bank_grant;
  logic         first_ext_request;
  logic [7:0]   first_ext_address;
  logic [127:0] first_ext_data;
  logic         first_ext_grant;

  first_pass_packer u_first_packer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_start      (slot_start),
    .slot_number     (slot_number),
    .cycle           (cycle),
    .entry_valid     (entry_valid),
    .first_run_valid (first_run_valid),
    .llr_valid       (first_llr_valid),
    .llr_ring        (first_llr_ring),
    .llr_step        (first_llr_step),
    .llr_data        (first_llr_data),
    .bank_request    (first_bank_request),
    .bank_tag        (first_bank_tag),
    .bank_grant      (first_bank_grant),
    .bank_data       (first_bank_data),
    .ext_request     (first_ext_request),
    .ext_address     (first_ext_address),
    .ext_data        (first_ext_data),
    .ext_grant       (first_ext_grant),
    .invalidate_valid(invalidate_valid),
    .invalidate_ring (invalidate_ring)
  );

  assign overwrite_valid = invalidate_valid;
  assign overwrite_ring = invalidate_ring;

  // MEMORY ARBITRATION
  bank_arbiter u_arbiter (
    .clk                      (clk),
    .rst                      (rst),
    .layer_next_valid         (next_read_valid),
    .layer_next_bank          (next_read_bank),
    .layer_tag                (read_tag[6:2]),
    .w0_next_valid            (writeback_next_expected),
    .w0_next_bank             (writeback_next_bank),
    .w0_tag                   (w0_tag[6:2]),
    .w0_data                  (w0_data),
    .w0_clean                 (w0_clean),
    .w1_next_valid            (w1_next_valid),
    .w1_next_bank             (w1_next_bank),
    .w1_tag                   (w1_tag[6:2]),
    .w1_data                  (w1_data),
    .w1_clean                 (w1_clean),
    .drain_reserve            (drain_reserve),
    .bank_free                (bank_free),
    .r1_valid                 (r1_valid),
    .r1_tag                   (r1_tag),
    .r1_accept                (r1_accept),
    .r2_drain_valid           (r2_drain_valid),
    .r2_drain_tag             (r2_drain_tag),
    .r2_drain_accept          (r2_drain_accept),
    .drain_bank               (drain_bank),
    .drain_tag                (drain_tag),
    .drain_data               (drain_data),
    .first_request            (first_bank_request),
    .first_tag                (first_bank_tag),
    .first_grant              (first_bank_grant),
    .snapshot_write_request   (snapshot_write_request),
    .snapshot_write_tag       (snapshot_write_tag),
    .snapshot_write_grant     (snapshot_write_grant),
    .merge_read_request       (merge_read_request),
    .merge_read_tag           (merge_read_tag),
    .merge_read_grant         (merge_read_grant),
    .snapshot_read_request    (snapshot_read_request),
    .snapshot_read_after_write(snapshot_read_after_write),
    .snapshot_read_tag        (snapshot_read_tag),
    .snapshot_read_grant      (snapshot_read_grant),
    .output_read_request      (output_read_request),
    .output_read_tag          (out_read_tag),
    .prior_read_request       (prior_read_request),
    .prior_read_tag           (prior_read_tag),
    .prior_read_grant         (prior_read_grant),
    .update_read_request      (update_read_request),
    .update_read_tag          (update_read_tag),
    .update_read_after_merge  (update_read_after_merge),
    .update_read_grant        (update_read_grant),
    .update_write_request     (update_write_request),
    .update_write_tag         (update_write_tag),
    .update_write_grant       (update_write_grant),
    .first_data               (first_bank_data),
    .snapshot_write_data      (snapshot_write_data),
    .update_write_data        (update_write_data),
    .merge_read_access        (merge_read_access),
    .snapshot_read_access     (snapshot_read_access),
    .output_read_access       (output_read_access),
    .bank_enable              (bank_enable),
    .bank_write               (bank_write),
    .bank_address             (bank_address),
    .bank_write_data          (bank_write_data)
  );

  extrinsic_arbiter u_ext_arbiter (
    .prior_request (prior_ext_request),
    .prior_address (prior_ext_address),
    .prior_grant   (prior_ext_grant),
    .first_request (first_ext_request),
    .first_address (first_ext_address),
    .first_data    (first_ext_data),
    .first_grant   (first_ext_grant),
    .update_request(update_ext_request),
    .update_address(update_ext_address),
    .update_grant  (update_ext_grant),
    .ext_enable    (ext_enable),
    .ext_write     (ext_write),
    .ext_address   (ext_address),
    .ext_write_data(ext_write_data)
  );

  // CHECKS
  scoreboard u_scoreboard (
    .clk              (clk),
    .rst              (rst),
    .layer_in_flight  (layer_in_flight),
    .merge_in_flight  (merge_in_flight),
    .layer_read       (layer_read_valid),
    .layer_read_tag   (read_tag),
    .merge_read       (merge_read_access),
    .merge_read_tag   (access_tag),
    .snapshot_read    (snapshot_read_access),
    .snapshot_read_tag(access_tag),
    .output_read      (output_read_access),
    .output_read_tag  (access_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (wb_valid == writeback_expected)
        else $error("scheduler: lane write-back %0b where the timetable expects %0b", wb_valid, writeback_expected);
      assert (!wb_valid || (wb_edge == writeback_edge))
        else $error("scheduler: lane write-back of edge %0d where the timetable expects edge %0d", wb_edge, writeback_edge);
      assert (!(advance && read_active))
        else $error("scheduler: the sweep needs more than 256 cycles");
    end
  end

endmodule
