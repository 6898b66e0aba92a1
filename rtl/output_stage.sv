// Output stage that streams every leaving position as hard decisions and soft values.
module output_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // LEAVING ENTRIES
  input  logic         descriptor_valid,
  input  logic [2:0]   descriptor_ring,
  input  logic [7:0]   descriptor_sector,
  input  logic [6:0]   descriptor_index,
  input  logic         descriptor_first,
  input  logic         descriptor_last,

  // FIRST-PASS OVERWRITE
  input  logic         overwrite_valid,
  input  logic [2:0]   overwrite_ring,

  // CB READ PORT
  output logic         out_read_request,
  output logic [6:0]   out_read_tag,         // ring slot [6:4], CB [3:0]
  input  logic         out_read_grant,
  input  logic [223:0] out_read_data,

  // HARD-DECISION STREAM
  output logic [63:0]  hd_data,
  output logic         hd_first,
  output logic         hd_last,
  output logic         hd_valid,
  input  logic         hd_ready,

  // SOFT-OUTPUT STREAM
  output logic [95:0]  so_data,
  output logic         so_first,
  output logic         so_last,
  output logic         so_valid,
  input  logic         so_ready,

  // STATUS
  output logic         overrun_event,
  output logic [14:0]  overrun_position      // sector count [14:7], index [6:0]
);

  import lawu_jdd_pkg::*;

  localparam int QUEUE_DEPTH = 16;
  localparam int BUFFER_DEPTH = 2;
  localparam int RUN_WIDTH = 20;
  localparam int CUT_DEPTH = 4;
  localparam logic [6:0] LAST_INDEX = 7'(POSITIONS - 1);

  // DESCRIPTOR QUEUE
  logic [2:0]             queue_ring [QUEUE_DEPTH];
  logic [7:0]             queue_sector [QUEUE_DEPTH];
  logic [6:0]             queue_index [QUEUE_DEPTH];
  logic                   queue_first [QUEUE_DEPTH];
  logic                   queue_last [QUEUE_DEPTH];
  logic [19:0]            queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [QUEUE_DEPTH-1:0] queue_damaged;
  logic [3:0]             queue_head;
  logic [3:0]             queue_tail;
  logic [3:0]             head_following;
  logic                   queue_full;
  logic                   push;

  // ARRIVING DESCRIPTOR
  // A descriptor that finds the queue full waits in park until a queued
  // position is moved into the zero run, which takes at most a few cycles.
  logic        park_valid;
  logic [19:0] park_entry;
  logic        arrive_valid;
  logic [19:0] arrive_entry;

  assign arrive_valid = park_valid || descriptor_valid;
  assign arrive_entry = park_valid ? park_entry
                                   : {descriptor_ring, descriptor_sector, descriptor_index, descriptor_first, descriptor_last};
  assign head_following = queue_head + 4'd1;
  assign queue_full = queue_live[queue_tail];

  // ZERO RUN
  // A position that has not started and whose ring slot has been overwritten
  // is all zeros, so when the queue is full the oldest such position leaves
  // the queue and only its count is kept. The run is sent after the position
  // in progress and before every position still queued. Its markers follow
  // from the index of its first position, because positions leave in order
  // and a sector ends at index 74 or at a cut, which is recorded.
  logic                 zero_mode;           // the position being issued is from the zero run
  logic [RUN_WIDTH-1:0] zero_count;          // positions in the run, the one being issued included
  logic [RUN_WIDTH-1:0] zero_sent;           // positions of the run sent since reset
  logic [6:0]           zero_index;          // index of the run's oldest position
  logic                 zero_first;
  logic                 zero_last;

  logic [RUN_WIDTH-1:0] cut_number [CUT_DEPTH];
  logic [1:0]           cut_head;
  logic [1:0]           cut_tail;
  logic [2:0]           cut_count;
  logic                 cut_match;

  assign cut_match = cut_count != 3'd0 && cut_number[cut_head] == zero_sent;
  assign zero_first = zero_index == 7'd0;
  assign zero_last = zero_index == LAST_INDEX || cut_match;

  // CB ISSUE
  // A damaged head entry and a zero run position issue their CBs as zeros
  // without a read. Zeros and reads share the fetch pipeline, so they stay in
  // CB order.
  logic [3:0] fetch_cb;
  logic [2:0] reserved;                      // CBs issued and not yet taken from the buffer
  logic       head_live;                     // copy of queue_live[queue_head]
  logic       head_damaged;                  // copy of queue_damaged[queue_head]
  logic       read_issue;
  logic       zero_issue;
  logic       issue;
  logic       advance_queue;
  logic       advance_zero;
  logic       buffer_pop;

  assign read_issue = out_read_request && out_read_grant;
  assign zero_issue = (zero_mode || (head_live && head_damaged)) && reserved < 3'(BUFFER_DEPTH);
  assign issue = read_issue || zero_issue;
  assign advance_queue = issue && fetch_cb == 4'd15 && !zero_mode;
  assign advance_zero = issue && fetch_cb == 4'd15 && zero_mode;

  // COMPRESSION
  // It is done only in a cycle without an issue or an overwrite, so the head,
  // the fetch count and the damage report stay still around it. The queue
  // is full, so the oldest two entries left the window at least 14 slots ago
  // and have normally been overwritten. Moving the entry behind a started
  // head copies the head one place on. An entry that cannot be moved, or a
  // full zero run or cut record, drops the arriving descriptor instead.
  logic                   quiet;
  logic                   head_started;
  logic [3:0]             candidate;
  logic                   candidate_cut;
  logic                   movable;
  logic                   compress;
  logic                   compress_head;
  logic                   compress_copy;
  logic                   drop;

  assign quiet = !out_read_request && !zero_issue && !overwrite_valid;
  assign head_started = !zero_mode && fetch_cb != 4'd0;
  assign candidate = head_started ? head_following : queue_head;
  assign candidate_cut = queue_last[candidate] && queue_index[candidate] != LAST_INDEX;
  assign movable = queue_damaged[candidate] && zero_count != '1 && !(candidate_cut && cut_count == 3'(CUT_DEPTH));
  assign compress = arrive_valid && queue_full && quiet && movable;
  assign compress_head = compress && !head_started;
  assign compress_copy = compress && head_started;
  assign drop = arrive_valid && queue_full && quiet && !movable;
  assign push = arrive_valid && (!queue_full || compress);

  always_ff @(posedge clk) begin
    if (rst) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= arrive_valid && queue_full && !quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      park_entry <= arrive_entry;
    end
  end

  // QUEUE ENTRIES
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clk;
    logic copy_here;

    assign copy_here = compress_copy && head_following == 4'(e);

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && queue_tail == 4'(e)) || copy_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [19:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= copy_here ? queue_entry[queue_head] : arrive_entry;
    end

    assign queue_entry[e] = entry;
    assign queue_ring[e] = entry[19:17];
    assign queue_sector[e] = entry[16:9];
    assign queue_index[e] = entry[8:2];
    assign queue_first[e] = entry[1];
    assign queue_last[e] = entry[0];
  end

  // OVERWRITE DAMAGE
  // overwrite_valid may follow the grant of the first first-pass write into
  // its ring slot by one cycle, so a read granted in that cycle can already
  // return the new CB. Its data is replaced by zeros, as is every later CB of
  // the position, and the position counts as damaged even if that was its
  // last CB.
  logic [QUEUE_DEPTH-1:0] damage_match;
  logic [QUEUE_DEPTH-1:0] damage_new;
  logic [QUEUE_DEPTH-1:0] tail_select;
  logic [QUEUE_DEPTH-1:0] head_select;
  logic [QUEUE_DEPTH-1:0] following_select;
  logic [QUEUE_DEPTH-1:0] queue_live_next;
  logic [QUEUE_DEPTH-1:0] queue_damaged_next;
  logic                   head_leaves;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      tail_select[e] = queue_tail == 4'(e);
      head_select[e] = queue_head == 4'(e);
      following_select[e] = head_following == 4'(e);
      damage_match[e] = overwrite_valid && queue_ring[e] == overwrite_ring && queue_live[e];
    end
  end

  // The slot that the head leaves can take the arriving descriptor in the
  // same cycle, so the push is applied after the head leaves.
  assign head_leaves = advance_queue || compress_head;
  assign damage_new = damage_match & ~queue_damaged;
  assign queue_live_next = (queue_live & ~(head_leaves ? head_select : '0)) | (push ? tail_select : '0);

  always_comb begin
    queue_damaged_next = (queue_damaged | damage_match) & ~(push ? tail_select : '0);
    if (compress_copy) begin
      queue_damaged_next = (queue_damaged_next & ~following_select) | (queue_damaged[queue_head] ? following_select : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_live <= '0;
      queue_damaged <= '0;
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      fetch_cb <= 4'd0;
    end else begin
      queue_live <= queue_live_next;
      queue_damaged <= queue_damaged_next;
      if (push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (head_leaves || compress_copy) begin
        queue_head <= head_following;
      end
      if (issue) begin
        fetch_cb <= fetch_cb + 4'd1;
      end
    end
  end

  // ZERO RUN STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_mode <= 1'b0;
      zero_count <= '0;
      zero_sent <= '0;
      cut_head <= 2'd0;
      cut_tail <= 2'd0;
      cut_count <= 3'd0;
    end else begin
      if (advance_queue) begin
        zero_mode <= zero_count != '0;
      end else if (advance_zero) begin
        zero_mode <= zero_count != RUN_WIDTH'(1);
      end else if (compress_head) begin
        zero_mode <= 1'b1;
      end
      if (compress) begin
        zero_count <= zero_count + 1'b1;
      end else if (advance_zero) begin
        zero_count <= zero_count - 1'b1;
      end
      if (advance_zero) begin
        zero_sent <= zero_sent + 1'b1;
      end
      if (compress && candidate_cut) begin
        cut_tail <= cut_tail + 2'd1;
      end
      if (advance_zero && cut_match) begin
        cut_head <= cut_head + 2'd1;
      end
      cut_count <= cut_count + 3'(compress && candidate_cut) - 3'(advance_zero && cut_match);
    end
  end

  always_ff @(posedge clk) begin
    if (compress && zero_count == '0) begin
      zero_index <= queue_index[candidate];
    end else if (advance_zero) begin
      zero_index <= zero_last ? 7'd0 : zero_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (compress && candidate_cut) begin
      cut_number[cut_tail] <= zero_sent + zero_count;
    end
  end

  // HEAD ENTRY
  // The head's live and damaged bits are kept in their own flops, so the
  // issue decision does not wait for a 16-way selection. A copy keeps the
  // same head in the next place.
  logic       head_hit;
  logic       following_hit;
  logic       following_live;
  logic       following_damaged;

  assign head_hit = overwrite_valid && queue_ring[queue_head] == overwrite_ring;
  assign following_hit = overwrite_valid && queue_ring[head_following] == overwrite_ring;
  assign following_live = queue_live[head_following] || (push && queue_tail == head_following);
  assign following_damaged = queue_live[head_following] && (queue_damaged[head_following] || following_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_live <= 1'b0;
      head_damaged <= 1'b0;
    end else if (head_leaves) begin
      head_live <= following_live;
      head_damaged <= following_damaged;
    end else begin
      head_live <= head_live || (push && queue_tail == queue_head);
      head_damaged <= head_live && (head_damaged || head_hit);
    end
  end

  // READ REQUEST
  // The request and tag leave from flops, so they are computed from the next
  // state. The head and the entry after it are judged in parallel and the
  // grant only picks one. An entry pushed in this cycle is requested one
  // cycle later, and a buffer slot freed in this cycle counts from the next,
  // which keeps the stream handshakes out of this path. No read is requested
  // while the zero run is sent.
  logic [3:0] fetch_cb_next;
  logic       stay_ready;
  logic       move_ready;
  logic       zero_mode_next;
  logic       request_next;

  assign fetch_cb_next = issue ? fetch_cb + 4'd1 : fetch_cb;
  assign stay_ready = head_live && !head_damaged && !head_hit;
  assign move_ready = queue_live[head_following] && !queue_damaged[head_following] && !following_hit;
  assign zero_mode_next = advance_queue ? zero_count != '0
                        : advance_zero ? zero_count != RUN_WIDTH'(1)
                        : zero_mode || compress_head;
  assign request_next = !zero_mode_next && (advance_queue ? move_ready : stay_ready) && 3'(reserved + 3'(issue)) < 3'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_read_request <= 1'b0;
    end else begin
      out_read_request <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    out_read_tag <= {advance_queue ? queue_ring[head_following] : queue_ring[queue_head], fetch_cb_next};
  end

  // FETCH PIPELINE
  logic [1:0] pipe_valid;
  logic [1:0] pipe_zero;
  logic [1:0] pipe_odd;
  logic [1:0] pipe_first;                    // CB 0 or 1 of a sector's first position
  logic [1:0] pipe_last;                     // CB 15 of a sector's last position
  logic       issue_first;
  logic       issue_last;

  assign issue_first = zero_mode ? zero_first : queue_first[queue_head];
  assign issue_last = zero_mode ? zero_last : queue_last[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 2'b00;
    end else begin
      pipe_valid <= {pipe_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_zero <= {pipe_zero[0], zero_issue || head_hit};
    pipe_odd <= {pipe_odd[0], fetch_cb[0]};
    pipe_first <= {pipe_first[0], issue_first && fetch_cb[3:1] == 3'd0};
    pipe_last <= {pipe_last[0], issue_last && fetch_cb == 4'd15};
  end

  // SATURATION
  function automatic logic [191:0] saturate(input logic [223:0] cb);
    logic [6:0] value;
    for (int i = 0; i < 32; i++) begin
      value = cb[7*i +: 7];
      if (value[6] == value[5]) begin
        saturate[6*i +: 6] = value[5:0];
      end else begin
        saturate[6*i +: 6] = {value[6], {5{!value[6]}}};
      end
    end
  endfunction

  // CB BUFFER
  // The read data lands in the buffer with no logic in front, since it comes
  // late from the bank multiplexer. Zeros and saturation are applied behind it.
  logic [223:0]            buffer_data [BUFFER_DEPTH];
  logic                    buffer_zero [BUFFER_DEPTH];
  logic                    buffer_odd [BUFFER_DEPTH];
  logic                    buffer_first [BUFFER_DEPTH];
  logic                    buffer_last [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic                    buffer_write_pointer;
  logic                    buffer_read_pointer;

  assign reserved = 3'(pipe_valid[0]) + 3'(pipe_valid[1]) + 3'($countones(buffer_valid));

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic entry_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (pipe_valid[1] && buffer_write_pointer == 1'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [227:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {pipe_zero[1], pipe_odd[1], pipe_first[1], pipe_last[1], out_read_data};
    end

    assign buffer_zero[e] = entry[227];
    assign buffer_odd[e] = entry[226];
    assign buffer_first[e] = entry[225];
    assign buffer_last[e] = entry[224];
    assign buffer_data[e] = entry[223:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
    end else begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (pipe_valid[1] && buffer_write_pointer == 1'(e)) begin
          buffer_valid[e] <= 1'b1;
        end else if (buffer_pop && buffer_read_pointer == 1'(e)) begin
          buffer_valid[e] <= 1'b0;
        end
      end
      if (pipe_valid[1]) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
    end
  end

  // BEAT FORMATION
  // A CB leaves the buffer when its second soft half is taken. An odd CB
  // also needs room in the hard-decision stream, so either stream stalls both.
  logic [191:0] head_data;
  logic         head_valid;
  logic         head_odd;
  logic         head_first;
  logic         head_last;
  logic [31:0]  head_signs;
  logic [31:0]  hd_low;                      // signs of the even CB of the beat
  logic         so_half;
  logic         hd_accept;
  logic         so_take;
  logic         so_in_valid;
  logic         so_in_ready;
  logic [97:0]  so_in_data;
  logic         hd_in_valid;
  logic         hd_in_ready;
  logic [65:0]  hd_in_data;

  assign head_data = buffer_zero[buffer_read_pointer] ? '0 : saturate(buffer_data[buffer_read_pointer]);
  assign head_valid = buffer_valid[buffer_read_pointer];
  assign head_odd = buffer_odd[buffer_read_pointer];
  assign head_first = buffer_first[buffer_read_pointer];
  assign head_last = buffer_last[buffer_read_pointer];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      head_signs[i] = head_data[6*i + 5];
    end
  end

  assign hd_accept = !head_odd || hd_in_ready;
  assign so_in_valid = head_valid && (!so_half || hd_accept);
  assign so_in_data = {head_first && !head_odd && !so_half,
                       head_last && so_half,
                       so_half ? head_data[191:96] : head_data[95:0]};
  assign so_take = so_in_valid && so_in_ready;
  assign buffer_pop = so_take && so_half;
  assign hd_in_valid = buffer_pop && head_odd;
  assign hd_in_data = {head_first, head_last, head_signs, hd_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      so_half <= 1'b0;
    end else if (so_take) begin
      so_half <= !so_half;
    end
  end

  // An even CB is followed by its odd partner, so the signs can be taken
  // while it waits at the head, whatever the streams do.
  always_ff @(posedge clk) begin
    if (head_valid && !head_odd) begin
      hd_low <= head_signs;
    end
  end

  // SKID BUFFERS
  logic        so_out_valid;
  logic [97:0] so_out_data;
  logic        hd_out_valid;
  logic [65:0] hd_out_data;

  skid_buffer #(
    .WIDTH(98)
  ) u_so_skid (
    .clk      (clk),
    .rst      (rst),
    .in_valid (so_in_valid),
    .in_ready (so_in_ready),
    .in_data  (so_in_data),
    .out_valid(so_out_valid),
    .out_ready(so_ready),
    .out_data (so_out_data)
  );

  skid_buffer #(
    .WIDTH(66)
  ) u_hd_skid (
    .clk      (clk),
    .rst      (rst),
    .in_valid (hd_in_valid),
    .in_ready (hd_in_ready),
    .in_data  (hd_in_data),
    .out_valid(hd_out_valid),
    .out_ready(hd_ready),
    .out_data (hd_out_data)
  );

  // STREAM PORTS
  // The valids are gated by the synchronized reset itself, so no beat is
  // offered in the first cycle of a reset. The markers are gated by valid
  // only to keep them known after reset.
  assign so_valid = so_out_valid && !rst;
  assign so_first = so_out_data[97] && so_out_valid;
  assign so_last = so_out_data[96] && so_out_valid;
  assign so_data = so_out_data[95:0];

  assign hd_valid = hd_out_valid && !rst;
  assign hd_first = hd_out_data[65] && hd_out_valid;
  assign hd_last = hd_out_data[64] && hd_out_valid;
  assign hd_data = hd_out_data[63:0];

  // OVERRUN REPORT
  // Each overwrite damages at most one entry that was whole, because an older
  // entry of the same ring slot was damaged by the overwrite before. The
  // report follows one cycle later, while the entry still holds its number.
  logic [QUEUE_DEPTH-1:0] damage_report;
  logic                   drop_report;
  logic [14:0]            dropped_position;
  logic [14:0]            damaged_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      damage_report <= '0;
      drop_report <= 1'b0;
    end else begin
      damage_report <= damage_new;
      drop_report <= drop;
    end
  end

  always_ff @(posedge clk) begin
    dropped_position <= arrive_entry[16:2];
  end

  always_comb begin
    damaged_position = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (damage_report[e]) begin
        damaged_position = damaged_position | {queue_sector[e], queue_index[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= |damage_report || drop_report;
    end
  end

  always_ff @(posedge clk) begin
    if (|damage_report) begin
      overrun_position <= damaged_position;
    end else if (drop_report) begin
      overrun_position <= dropped_position;
    end
  end

  // ASSERTIONS
  // Checks stay off until rst is known, because the reset synchronizer holds X
  // until its first edges.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   head_live == queue_live[queue_head] && (!head_live || head_damaged == queue_damaged[queue_head]))
    else $error("output_stage: head flags differ from the queue");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(damage_new))
    else $error("output_stage: one overwrite damaged two positions");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_issue && zero_issue))
    else $error("output_stage: read granted for a damaged position");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pipe_valid[1] && buffer_valid[buffer_write_pointer]))
    else $error("output_stage: CB buffer overrun");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park_valid && descriptor_valid))
    else $error("output_stage: a descriptor arrived while another was parked");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park_valid && overwrite_valid && overwrite_ring == park_entry[19:17]))
    else $error("output_stage: the parked position was overwritten");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(zero_mode && out_read_request))
    else $error("output_stage: read requested while the zero run is sent");

endmodule
