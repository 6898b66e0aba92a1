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

  localparam int QUEUE_DEPTH = 16;
  localparam int BUFFER_DEPTH = 2;

  // DESCRIPTOR QUEUE
  logic [2:0]             queue_ring [QUEUE_DEPTH];
  logic [7:0]             queue_sector [QUEUE_DEPTH];
  logic [6:0]             queue_index [QUEUE_DEPTH];
  logic                   queue_first [QUEUE_DEPTH];
  logic                   queue_last [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [QUEUE_DEPTH-1:0] queue_damaged;
  logic [3:0]             queue_head;
  logic [3:0]             queue_tail;
  logic                   push;
  logic                   overflow;

  // A descriptor that finds all 16 entries in use is dropped and reported as
  // an overrun. This needs a stall of about 16 slots, by which time every
  // queued position but the newest three is damaged and will be all zeros.
  assign push = descriptor_valid && !queue_live[queue_tail];
  assign overflow = descriptor_valid && queue_live[queue_tail];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && queue_tail == 4'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [19:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {descriptor_ring, descriptor_sector, descriptor_index, descriptor_first, descriptor_last};
    end

    assign queue_ring[e] = entry[19:17];
    assign queue_sector[e] = entry[16:9];
    assign queue_index[e] = entry[8:2];
    assign queue_first[e] = entry[1];
    assign queue_last[e] = entry[0];
  end

  // CB ISSUE
  // A damaged head entry issues its remaining CBs as zeros without a read.
  // Zeros and reads share the fetch pipeline, so they stay in CB order.
  logic [3:0] fetch_cb;
  logic [2:0] reserved;                      // CBs issued and not yet taken from the buffer
  logic       head_live;                     // copy of queue_live[queue_head]
  logic       head_damaged;                  // copy of queue_damaged[queue_head]
  logic       read_issue;
  logic       zero_issue;
  logic       issue;
  logic       advance;
  logic       buffer_pop;

  assign read_issue = out_read_request && out_read_grant;
  assign zero_issue = head_live && head_damaged && reserved < 3'(BUFFER_DEPTH);
  assign issue = read_issue || zero_issue;
  assign advance = issue && fetch_cb == 4'd15;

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
  logic [QUEUE_DEPTH-1:0] queue_live_next;
  logic [QUEUE_DEPTH-1:0] queue_damaged_next;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      tail_select[e] = queue_tail == 4'(e);
      head_select[e] = queue_head == 4'(e);
      damage_match[e] = overwrite_valid && queue_ring[e] == overwrite_ring && queue_live[e];
    end
  end

  assign damage_new = damage_match & ~queue_damaged;
  assign queue_live_next = (queue_live | (push ? tail_select : '0)) & ~(advance ? head_select : '0);
  assign queue_damaged_next = (queue_damaged | damage_match) & ~(push ? tail_select : '0);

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
      if (advance) begin
        queue_head <= queue_head + 4'd1;
      end
      if (issue) begin
        fetch_cb <= fetch_cb + 4'd1;
      end
    end
  end

  // HEAD ENTRY
  // The head's live and damaged bits are kept in their own flops, so the
  // issue decision does not wait for a 16-way selection.
  logic [3:0] head_following;
  logic       head_hit;
  logic       following_hit;
  logic       following_live;
  logic       following_damaged;

  assign head_following = queue_head + 4'd1;
  assign head_hit = overwrite_valid && queue_ring[queue_head] == overwrite_ring;
  assign following_hit = overwrite_valid && queue_ring[head_following] == overwrite_ring;
  assign following_live = queue_live[head_following] || (push && queue_tail == head_following);
  assign following_damaged = queue_live[head_following] && (queue_damaged[head_following] || following_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_live <= 1'b0;
      head_damaged <= 1'b0;
    end else if (advance) begin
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
  // which keeps the stream handshakes out of this path.
  logic [3:0] fetch_cb_next;
  logic       stay_ready;
  logic       move_ready;
  logic       request_next;

  assign fetch_cb_next = issue ? fetch_cb + 4'd1 : fetch_cb;
  assign stay_ready = head_live && !head_damaged && !head_hit;
  assign move_ready = queue_live[head_following] && !queue_damaged[head_following] && !following_hit;
  assign request_next = (advance ? move_ready : stay_ready) && 3'(reserved + 3'(issue)) < 3'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_read_request <= 1'b0;
    end else begin
      out_read_request <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    out_read_tag <= {advance ? queue_ring[head_following] : queue_ring[queue_head], fetch_cb_next};
  end

  // FETCH PIPELINE
  logic [1:0] pipe_valid;
  logic [1:0] pipe_zero;
  logic [1:0] pipe_odd;
  logic [1:0] pipe_first;                    // CB 0 or 1 of a sector's first position
  logic [1:0] pipe_last;                     // CB 15 of a sector's last position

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
    pipe_first <= {pipe_first[0], queue_first[queue_head] && fetch_cb[3:1] == 3'd0};
    pipe_last <= {pipe_last[0], queue_last[queue_head] && fetch_cb == 4'd15};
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
  logic                   overflow_report;
  logic [14:0]            overflow_position;
  logic [14:0]            damaged_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      damage_report <= '0;
      overflow_report <= 1'b0;
    end else begin
      damage_report <= damage_new;
      overflow_report <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    overflow_position <= {descriptor_sector, descriptor_index};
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
      overrun_event <= |damage_report || overflow_report;
    end
  end

  always_ff @(posedge clk) begin
    if (|damage_report) begin
      overrun_position <= damaged_position;
    end else if (overflow_report) begin
      overrun_position <= overflow_position;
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

endmodule
