// Snapshot of P-2 and the turbo detector's priors, sat6(snapshot - e).
module turbo_feeder (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // SLOT
  input  logic                slot_start,
  input  logic [3:0]          busy_next,           // banks taken next cycle by requests above
  input  logic [2:0]          slot_number,
  input  logic [7:0]          cycle,
  input  logic [7:0]          entry_valid,
  input  logic                turbo_run_valid,

  // SNAPSHOT READ OF THE APP VALUE
  output logic                snapshot_read_request,
  output logic                snapshot_read_after_write,
  output logic [6:0]          snapshot_read_tag,
  input  logic                snapshot_read_grant,
  input  logic [223:0]        app_lookup_data,     // APP value of the read granted a cycle before

  // SNAPSHOT WRITE, UPPER HALF
  output logic                snapshot_write_request,
  output logic [6:0]          snapshot_write_tag,
  output logic [223:0]        snapshot_write_data,   // in the access cycle
  input  logic                snapshot_write_grant,

  // SNAPSHOT READ FOR THE PRIORS, UPPER HALF
  output logic                prior_read_request,
  output logic [6:0]          prior_read_tag,
  input  logic                prior_read_grant,
  input  logic [3:0][223:0]   bank_read_data,

  // CHANNEL LLRS
  output logic                ext_request,
  output logic [7:0]          ext_address,
  input  logic                ext_grant,
  input  logic [127:0]        ext_read_data,

  // TURBO DETECTOR
  input  logic                prior_step_request,
  input  logic [2:0]          prior_step_ring,
  input  logic [7:0]          prior_step_index,
  output logic [11:0]         prior_step_data
);

  localparam logic [4:0] ALL_CB = 5'd16;


  // SNAPSHOT
  // The snapshot of the next slot's P-2, which is P-1 now, starts once the
  // sweep has written back its last CBs: the even ones in cycle 246 and the
  // odd ones in cycle 254. No layer touches them again before the next
  // slot's cycle 160, so the copy is the same as one taken in that slot.
  //
  // A read granted in cycle c reaches the bank in c+1 and is looked up in
  // c+2, at whose end it lands in one of two write buffers. A read is granted
  // only when its buffer is sure to be free by then.
  logic             snapshot_run;
  logic [2:0]       snapshot_ring;
  logic [15:0]      snapshot_pending;
  logic             pick_valid;
  logic [3:0]       pick_cb;
  logic [15:0]      snapshot_written;
  logic             snapshot_access;
  logic             snapshot_lookup;
  logic [3:0]       snapshot_read_cb;
  logic [3:0]       snapshot_lookup_cb;
  logic [1:0]       held;
  logic [1:0][3:0]  held_cb;
  logic [1:0][223:0] held_data;
  logic             head;
  logic             tail;
  logic [1:0]       committed;
  logic             write_entry;
  logic             snapshot_write_access;
  logic [3:0]       snapshot_access_cb;

  logic snapshot_begin;
  logic odd_open;

  assign snapshot_begin = cycle == 8'd246;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_run <= 1'b0;
      odd_open <= 1'b0;
    end else begin
      if (snapshot_begin) begin
        snapshot_run <= entry_valid[slot_number - 3'd1];
      end
      if (snapshot_begin) begin
        odd_open <= 1'b0;
      end else if (cycle == 8'd255) begin
        odd_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_begin) begin
      snapshot_ring <= slot_number - 3'd1;
    end
  end

  // The lowest CB whose bank the requests above leave free goes next, so the
  // priors of the first CBs are ready early.
  always_comb begin
    pick_valid = 1'b0;
    pick_cb = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (snapshot_pending[i] && !busy_next[i % 4] && ((i % 2 == 0) || odd_open)) begin
        pick_valid = 1'b1;
        pick_cb = 4'(i);
      end
    end
  end

  // Buffers held or promised to reads in flight
  assign committed = 2'(held[0]) + 2'(held[1]) + 2'(snapshot_access) + 2'(snapshot_lookup);

  assign snapshot_read_request = snapshot_run && pick_valid && (committed != 2'd3);
  assign snapshot_read_after_write = committed == 2'd2;
  assign snapshot_read_tag = {snapshot_ring, pick_cb};
  assign snapshot_write_request = (held != 2'b00) || snapshot_lookup;
  assign snapshot_write_tag = {snapshot_ring, held[head] ? held_cb[head] : snapshot_lookup_cb};

  always_ff @(posedge clk) begin
    if (rst || snapshot_begin) begin
      snapshot_pending <= 16'hffff;
      snapshot_written <= 16'd0;
      snapshot_access <= 1'b0;
      snapshot_lookup <= 1'b0;
      held <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
      snapshot_write_access <= 1'b0;
    end else begin
      snapshot_access <= snapshot_read_grant;
      snapshot_lookup <= snapshot_access;
      snapshot_write_access <= snapshot_write_grant;
      if (snapshot_read_grant) begin
        snapshot_pending[pick_cb] <= 1'b0;
      end
      if (snapshot_lookup) begin
        tail <= !tail;
      end
      if (snapshot_write_grant) begin
        head <= !head;
      end
      for (int b = 0; b < 2; b++) begin
        if (snapshot_write_grant && (head == 1'(b)) && held[b]) begin
          held[b] <= 1'b0;
        end else if (snapshot_lookup && (tail == 1'(b))) begin
          held[b] <= !(snapshot_write_grant && !held[head]);
        end
      end
      if (snapshot_write_access) begin
        snapshot_written[snapshot_access_cb] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    snapshot_read_cb <= pick_cb;
    snapshot_lookup_cb <= snapshot_read_cb;
    snapshot_access_cb <= snapshot_write_tag[3:0];
    write_entry <= head;
  end

  // WRITE BUFFERS
  for (genvar b = 0; b < 2; b++) begin : g_held
    logic         held_clk;
    logic [223:0] entry_data;
    logic [3:0]   entry_cb;

    clock_gate u_held_gate (
      .clk        (clk),
      .enable     (snapshot_lookup && tail == 1'(b)),
      .test_enable(scan_en),
      .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
      entry_data <= app_lookup_data;
      entry_cb <= snapshot_lookup_cb;
    end

    assign held_data[b] = entry_data;
    assign held_cb[b] = entry_cb;
  end

  assign snapshot_write_data = held_data[write_entry];

  // FETCH
  // The detector's forward run over one position reaches into the next slot,
  // so the fetch finishes the old position before it turns to the new one.
  logic       waiting_run;
  logic [2:0] waiting_ring;
  logic [2:0] fetch_ring;
  logic [4:0] fetch_cb;
  logic [1:0] ext_have;
  logic       ext_half;
  logic       ext_in_flight;
  logic       ext_in_flight_half;
  logic       upper_access;
  logic       upper_landing;
  logic       snapshot_ready;
  logic [31:0][5:0] channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_run <= 1'b0;
    end else if (slot_start && turbo_run_valid) begin
      waiting_run <= 1'b1;
    end else if (fetch_cb == ALL_CB) begin
      waiting_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      waiting_ring <= slot_number - 3'd2;
    end
  end

  assign snapshot_ready = (fetch_ring != snapshot_ring) || snapshot_written[fetch_cb[3:0]];

  assign ext_half = ext_have[0];
  assign ext_request = (fetch_cb != ALL_CB) && (ext_have != 2'b11) && !ext_in_flight;
  assign ext_address = {fetch_ring, fetch_cb[3:0], ext_half};

  logic        next_valid;
  logic [3:0]  next_cb;
  logic [2:0]  next_ring;
  logic [31:0][5:0] next_prior;

  assign prior_read_request = (fetch_cb != ALL_CB) && (ext_have == 2'b11) && !next_valid && !upper_access && !upper_landing && snapshot_ready;
  assign prior_read_tag = {fetch_ring, fetch_cb[3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_cb <= ALL_CB;
      ext_have <= 2'b00;
      ext_in_flight <= 1'b0;
      upper_access <= 1'b0;
      upper_landing <= 1'b0;
    end else begin
      ext_in_flight <= ext_request && ext_grant;
      upper_access <= prior_read_grant;
      upper_landing <= upper_access;
      if (ext_in_flight) begin
        ext_have <= ext_have | (ext_in_flight_half ? 2'b10 : 2'b01);
      end
      if (upper_landing) begin
        ext_have <= 2'b00;
        fetch_cb <= fetch_cb + 5'd1;
      end
      if ((fetch_cb == ALL_CB) && waiting_run) begin
        fetch_cb <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((fetch_cb == ALL_CB) && waiting_run) begin
      fetch_ring <= waiting_ring;
    end
  end

  always_ff @(posedge clk) begin
    ext_in_flight_half <= ext_half;
  end

  // CHANNEL HALVES
  for (genvar h = 0; h < 2; h++) begin : g_channel
    logic             half_clk;
    logic [15:0][5:0] half;

    clock_gate u_channel_gate (
      .clk        (clk),
      .enable     (ext_in_flight && ext_in_flight_half == 1'(h)),
      .test_enable(scan_en),
      .gated_clk  (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int i = 0; i < 16; i++) begin
        half[i] <= ext_read_data[8*i +: 6];
      end
    end

    assign channel[16*h +: 16] = half;
  end

  // PRIORS OF THE NEXT CB
  logic [1:0] upper_bank;
  logic [3:0] upper_cb;

  always_ff @(posedge clk) begin
    if (upper_access) begin
      upper_bank <= fetch_cb[1:0];
      upper_cb <= fetch_cb[3:0];
    end
  end

  function automatic logic [5:0] sat6(input logic [7:0] value);
    if ($signed(value) > 8'sd31) begin
      return 6'd31;
    end else if ($signed(value) < -8'sd31) begin
      return 6'h21;
    end else begin
      return value[5:0];
    end
  endfunction

  logic next_clk;

  clock_gate u_next_gate (
    .clk        (clk),
    .enable     (upper_landing),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int i = 0; i < 32; i++) begin
      next_prior[i] <= sat6(8'(signed'(bank_read_data[upper_bank][7*i +: 7])) - 8'(signed'(channel[i])));
    end
    next_cb <= upper_cb;
    next_ring <= fetch_ring;
  end

  // SERVING
  // A request for step k is answered four cycles later. The step is chosen
  // in the last of those cycles, which leaves the fetch the most time.
  logic [2:0]       request_delay;
  logic [2:0][10:0] step_delay;
  logic             serve;
  logic [2:0]       serve_ring;
  logic [7:0]       serve_step;
  logic             cur_valid;
  logic [2:0]       cur_ring;
  logic [3:0]       cur_cb;
  logic [31:0][5:0] cur_prior;
  logic             consume_last;
  logic             load_cur;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_delay <= 3'd0;
    end else begin
      request_delay <= {request_delay[1:0], prior_step_request};
    end
  end

  always_ff @(posedge clk) begin
    step_delay <= {step_delay[1:0], prior_step_ring, prior_step_index};
  end

  assign serve = request_delay[2];
  assign {serve_ring, serve_step} = step_delay[2];
  assign consume_last = serve && (serve_step[3:0] == 4'd15);
  assign load_cur = next_valid && (!cur_valid || consume_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
    end else begin
      if (upper_landing) begin
        next_valid <= 1'b1;
      end else if (load_cur) begin
        next_valid <= 1'b0;
      end
      if (load_cur) begin
        cur_valid <= 1'b1;
      end else if (consume_last) begin
        cur_valid <= 1'b0;
      end
    end
  end

  logic cur_clk;

  clock_gate u_cur_gate (
    .clk        (clk),
    .enable     (load_cur),
    .test_enable(scan_en),
    .gated_clk  (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_prior <= next_prior;
    cur_cb <= next_cb;
    cur_ring <= next_ring;
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      prior_step_data <= {cur_prior[{serve_step[3:0], 1'b1}], cur_prior[{serve_step[3:0], 1'b0}]};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(serve && !(cur_valid && (cur_cb == serve_step[7:4]) && (cur_ring == serve_ring))))
        else $error("turbo_feeder: priors of step %0d not ready when requested", serve_step);
      // A write in cycle 47 shows in the written flags two cycles later.
      assert (!((cycle == 8'd49) && snapshot_run && (snapshot_written != 16'hffff)))
        else $error("turbo_feeder: snapshot of P-2 not done by cycle 47");
      assert (!(snapshot_lookup && held[tail]))
        else $error("turbo_feeder: snapshot lands in a buffer still to be written");
      assert (!(slot_start && turbo_run_valid && waiting_run))
        else $error("turbo_feeder: priors of the last position still to be fetched at a new run");
    end
  end

endmodule
