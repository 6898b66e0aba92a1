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

  localparam int SECTORS = 16;
  localparam int RINGS = 8;
  localparam int BUFFER_DEPTH = 2;

  // WAITING POSITIONS
  // Each sector with positions still to be sent has a record: how many of
  // its positions have arrived, whether the first and the last are among
  // them, and which ring slots still hold data of its waiting positions. A
  // waiting position without a ring slot is all zeros, because its slot has
  // been overwritten since it left the window. Records shift towards
  // record 0, the oldest, as records leave.
  logic [6:0]           record_count [SECTORS];
  logic                 record_first [SECTORS];
  logic                 record_closed [SECTORS];
  logic [RINGS-1:0]     record_mask [SECTORS];
  logic [4:0]           records;
  logic [SECTORS-1:0]   record_valid;
  logic [SECTORS-1:0]   tail_select;

  // The position that holds data in each ring slot: its place in its
  // record, and its number for the overrun report.
  logic [6:0]           ring_offset [RINGS];
  logic [7:0]           ring_sector [RINGS];
  logic [6:0]           ring_index [RINGS];

  always_comb begin
    for (int j = 0; j < SECTORS; j++) begin
      record_valid[j] = 5'(j) < records;
      tail_select[j] = 5'(j + 1) == records;
    end
  end

  // ARRIVAL
  // A position joins the newest record unless it starts a sector or that
  // record is closed. A sector waits until the last CB of its last position
  // is issued, and its record leaves when that position is staged, so the
  // waiting sectors are the records and up to two sectors whose last
  // positions are staged or being read. A new sector that finds 16 waiting
  // takes the place of the oldest complete sector that holds no data and of
  // which no position is staged or being read. At most eight records hold
  // data, record 0 may have started and the newest may still be open, and at
  // least 14 records are in use, so such a sector always exists.
  logic [6:0]         tail_count;
  logic               tail_closed;
  logic               new_record;
  logic               join_tail;
  logic               full;
  logic [1:0]         leaving;              // sectors without a record that still wait
  logic [SECTORS-1:0] droppable;
  logic [SECTORS-1:0] drop_from;            // records at and behind the dropped one
  logic               drop_seen;
  logic               drop;
  logic               lost;
  logic [RINGS-1:0]   arrive_bit;
  logic [RINGS-1:0]   overwrite_bit;

  always_comb begin
    tail_count = '0;
    tail_closed = 1'b1;
    for (int j = 0; j < SECTORS; j++) begin
      if (tail_select[j]) begin
        tail_count = record_count[j];
        tail_closed = record_closed[j];
      end
    end
  end

  assign new_record = descriptor_valid && (records == 5'd0 || tail_closed || descriptor_first);
  assign join_tail = descriptor_valid && !new_record;
  assign full = new_record && records + 5'(leaving) >= 5'(SECTORS);
  assign arrive_bit = descriptor_valid ? RINGS'(1) << descriptor_ring : '0;
  assign overwrite_bit = overwrite_valid ? RINGS'(1) << overwrite_ring : '0;

  // WALKER
  // The walker stages the next position of record 0 while the one before
  // it is read: it finds the ring slot that holds that position's data, if
  // any. Record 0 leaves once its last position is staged. The walker waits
  // in a cycle that drops a record.
  logic [6:0]       offset;                 // positions of record 0 staged
  logic [RINGS-1:0] offset_hit;
  logic [2:0]       hit_ring;
  logic             stage;
  logic             stage_last;
  logic             pop;
  logic             stage_valid;
  logic [2:0]       stage_ring;
  logic             stage_data;
  logic             stage_first;
  logic             stage_end;
  logic [14:0]      stage_position;
  logic             stage_hit;
  logic             take;

  always_comb begin
    hit_ring = '0;
    for (int r = 0; r < RINGS; r++) begin
      offset_hit[r] = record_mask[0][r] && ring_offset[r] == offset;
      if (offset_hit[r]) begin
        hit_ring = 3'(r);
      end
    end
  end

  assign stage = !stage_valid && records != 5'd0 && offset != record_count[0] && !full;
  assign stage_last = record_closed[0] && offset + 7'd1 == record_count[0];
  assign pop = records != 5'd0 && record_closed[0] && !full && (stage ? stage_last : offset == record_count[0]);

  always_comb begin
    for (int j = 0; j < SECTORS; j++) begin
      droppable[j] = record_valid[j] && record_first[j] && record_closed[j] && record_mask[j] == '0
                   && !(j == 0 && (offset != 7'd0 || !stage_valid));
    end
    drop_seen = 1'b0;
    for (int j = 0; j < SECTORS; j++) begin
      drop_seen = drop_seen || droppable[j];
      drop_from[j] = drop_seen;
    end
  end

  assign drop = full && |droppable;
  assign lost = full && !(|droppable);

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
    end else if (pop) begin
      offset <= '0;
    end else if (stage) begin
      offset <= offset + 7'd1;
    end
  end

  // RECORD UPDATE
  // One cycle applies the arrival, the overwrite and the staging to every
  // record, then closes the gap that a leaving record opens and appends
  // the new record behind the others.
  logic [6:0]       next_count [SECTORS+1];
  logic             next_first [SECTORS+1];
  logic             next_closed [SECTORS+1];
  logic [RINGS-1:0] next_mask [SECTORS+1];
  logic [4:0]       new_place;
  logic             records_clk;

  always_comb begin
    for (int j = 0; j < SECTORS; j++) begin
      next_count[j] = record_count[j] + 7'(join_tail && tail_select[j]);
      next_first[j] = record_first[j];
      next_closed[j] = record_closed[j] || (tail_select[j] && (new_record || (join_tail && descriptor_last)));
      next_mask[j] = (record_mask[j] & ~overwrite_bit & ~arrive_bit & ~(j == 0 && stage ? offset_hit : '0))
                   | (join_tail && tail_select[j] ? arrive_bit : '0);
    end
    next_count[SECTORS] = 7'd1;
    next_first[SECTORS] = descriptor_first;
    next_closed[SECTORS] = descriptor_last;
    next_mask[SECTORS] = arrive_bit;
  end

  assign new_place = records - 5'(pop || drop);

  clock_gate u_records_gate (
    .clk        (clk),
    .enable     (descriptor_valid || overwrite_valid || stage || pop),
    .test_enable(scan_en),
    .gated_clk  (records_clk)
  );

  for (genvar j = 0; j < SECTORS; j++) begin : g_record
    logic from_next;
    logic from_new;

    assign from_next = pop || (drop && drop_from[j]);
    assign from_new = new_record && !lost && new_place == 5'(j);

    always_ff @(posedge records_clk) begin
      if (from_new) begin
        record_count[j] <= next_count[SECTORS];
        record_first[j] <= next_first[SECTORS];
        record_closed[j] <= next_closed[SECTORS];
        record_mask[j] <= next_mask[SECTORS];
      end else if (from_next) begin
        record_count[j] <= next_count[j+1];
        record_first[j] <= next_first[j+1];
        record_closed[j] <= next_closed[j+1];
        record_mask[j] <= next_mask[j+1];
      end else begin
        record_count[j] <= next_count[j];
        record_first[j] <= next_first[j];
        record_closed[j] <= next_closed[j];
        record_mask[j] <= next_mask[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      records <= '0;
    end else begin
      records <= new_place + 5'(new_record && !lost);
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid) begin
      ring_offset[descriptor_ring] <= new_record ? 7'd0 : tail_count;
      ring_sector[descriptor_ring] <= descriptor_sector;
      ring_index[descriptor_ring] <= descriptor_index;
    end
  end

  // STAGED POSITION
  assign stage_hit = overwrite_valid && overwrite_ring == stage_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage) begin
      stage_valid <= 1'b1;
    end else if (take) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage) begin
      stage_ring <= hit_ring;
      stage_data <= |offset_hit && !(overwrite_valid && overwrite_ring == hit_ring);
      stage_first <= record_first[0] && offset == 7'd0;
      stage_end <= stage_last;
      stage_position <= {ring_sector[hit_ring], ring_index[hit_ring]};
    end else if (stage_hit) begin
      stage_data <= 1'b0;
    end
  end

  // CB ISSUE
  // The current position is the one being read. One without data issues its
  // CBs as zeros without a read. Zeros and reads share the fetch pipeline,
  // so they stay in CB order.
  logic [3:0]  fetch_cb;
  logic [2:0]  reserved;                    // CBs issued and not yet taken from the buffer
  logic        current_live;
  logic        current_damaged;
  logic [2:0]  current_ring;
  logic        current_first;
  logic        current_last;
  logic [14:0] current_position;
  logic        current_hit;
  logic        read_issue;
  logic        zero_issue;
  logic        issue;
  logic        advance;
  logic        buffer_pop;

  assign read_issue = out_read_request && out_read_grant;
  assign zero_issue = current_live && current_damaged && reserved < 3'(BUFFER_DEPTH);
  assign issue = read_issue || zero_issue;
  assign advance = issue && fetch_cb == 4'd15;
  assign take = stage_valid && (!current_live || advance);
  assign current_hit = overwrite_valid && overwrite_ring == current_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_live <= 1'b0;
      fetch_cb <= 4'd0;
    end else begin
      if (take) begin
        current_live <= 1'b1;
      end else if (advance) begin
        current_live <= 1'b0;
      end
      if (issue) begin
        fetch_cb <= fetch_cb + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_damaged <= !stage_data || stage_hit;
      current_ring <= stage_ring;
      current_first <= stage_first;
      current_last <= stage_end;
      current_position <= stage_position;
    end else if (current_hit) begin
      current_damaged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leaving <= 2'd0;
    end else begin
      leaving <= leaving + 2'(pop && stage) - 2'(advance && current_last);
    end
  end

  // READ REQUEST
  // The request and tag leave from flops, so they are computed from the next
  // state. An entry pushed in this cycle is requested one cycle later, and a
  // buffer slot freed in this cycle counts from the next, which keeps the
  // stream handshakes out of this path.
  logic [3:0] fetch_cb_next;
  logic       stay_ready;
  logic       move_ready;
  logic       request_next;

  assign fetch_cb_next = issue ? fetch_cb + 4'd1 : fetch_cb;
  assign stay_ready = current_live && !current_damaged && !current_hit;
  assign move_ready = stage_valid && stage_data && !stage_hit;
  assign request_next = (take ? move_ready : !advance && stay_ready) && 3'(reserved + 3'(issue)) < 3'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_read_request <= 1'b0;
    end else begin
      out_read_request <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    out_read_tag <= {take ? stage_ring : current_ring, fetch_cb_next};
  end

  // FETCH PIPELINE
  logic [1:0] pipe_valid;
  logic [1:0] pipe_zero;
  logic [1:0] pipe_odd;
  logic [1:0] pipe_first;                    // CB 0 or 1 of a sector's first position
  logic [1:0] pipe_last;                     // CB 15 of a sector's last position
  logic       issue_first;
  logic       issue_last;

  assign issue_first = current_first;
  assign issue_last = current_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 2'b00;
    end else begin
      pipe_valid <= {pipe_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_zero <= {pipe_zero[0], zero_issue || current_hit};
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
  // A ring slot holds the data of at most one position, so an overwrite
  // damages at most one: a waiting position, the staged one or the head.
  // A lost arrival cannot happen (see ARRIVAL) and is reported as a drop.
  logic [SECTORS-1:0] waiting_hit;
  logic               stage_damage;
  logic               current_damage;
  logic               report;
  logic [14:0]        report_position;

  always_comb begin
    for (int j = 0; j < SECTORS; j++) begin
      waiting_hit[j] = overwrite_valid && record_valid[j] && record_mask[j][overwrite_ring];
    end
  end

  assign stage_damage = stage_valid && stage_data && stage_hit;
  assign current_damage = current_live && !current_damaged && current_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      report <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      report <= |waiting_hit || stage_damage || current_damage || lost;
      overrun_event <= report;
    end
  end

  always_ff @(posedge clk) begin
    if (current_damage) begin
      report_position <= current_position;
    end else if (stage_damage) begin
      report_position <= stage_position;
    end else if (|waiting_hit) begin
      report_position <= {ring_sector[overwrite_ring], ring_index[overwrite_ring]};
    end else if (lost) begin
      report_position <= {descriptor_sector, descriptor_index};
    end
  end

  always_ff @(posedge clk) begin
    if (report) begin
      overrun_position <= report_position;
    end
  end

  // ASSERTIONS
  // Checks stay off until rst is known, because the reset synchronizer holds X
  // until its first edges.
  logic [SECTORS+1:0] damage_all;
  logic [RINGS-1:0]   ring_shared;

  assign damage_all = {waiting_hit, stage_damage, current_damage};

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      logic [SECTORS-1:0] owners;
      for (int j = 0; j < SECTORS; j++) begin
        owners[j] = record_valid[j] && record_mask[j][r];
      end
      ring_shared[r] = (owners & (owners - 1'b1)) != '0;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (damage_all & (damage_all - 1'b1)) == '0)
    else $error("output_stage: one overwrite damaged two positions");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ring_shared == '0)
    else $error("output_stage: two waiting positions hold data in one ring slot");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !lost)
    else $error("output_stage: no record to drop for a new sector");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(new_record && !descriptor_first))
    else $error("output_stage: a later position of a sector found no open record");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(new_record && records != 5'd0 && !tail_closed))
    else $error("output_stage: a sector started before the last one ended");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) records + 5'(leaving) <= 5'(SECTORS) && leaving != 2'd3)
    else $error("output_stage: more than 16 sectors wait");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(leaving == 2'd0 && advance && current_last))
    else $error("output_stage: a sector ended that had not left its record");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_issue && zero_issue))
    else $error("output_stage: read granted for a position without data");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pipe_valid[1] && buffer_valid[buffer_write_pointer]))
    else $error("output_stage: CB buffer overrun");

endmodule
