// Output stage alone under random sector lengths, flush slots and long stalls
// of both streams. Written with the RTL, not from the documents alone: it
// looks at the stage's drop decision and its count of waiting sectors.
`timescale 1ns/1ps

module output_stage_tb;

  localparam int SLOT_CYCLES = 256;
  localparam int LEAVE_CYCLE = 79;       // a position leaves the window in its P-6 slot
  localparam int WRITE_CYCLE = 93;       // first first-pass write of the slot's position
  localparam int WINDOW_SLOTS = 6;
  localparam int SLOTS = 600;
  localparam int MAX_WAITING = 16;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         descriptor_valid;
  logic [2:0]   descriptor_ring;
  logic [7:0]   descriptor_sector;
  logic [6:0]   descriptor_index;
  logic         descriptor_first;
  logic         descriptor_last;
  logic         overwrite_valid;
  logic [2:0]   overwrite_ring;
  logic         out_read_request;
  logic [6:0]   out_read_tag;
  logic         out_read_grant;
  logic [223:0] out_read_data;
  logic [63:0]  hd_data;
  logic         hd_first;
  logic         hd_last;
  logic         hd_valid;
  logic         hd_ready;
  logic [95:0]  so_data;
  logic         so_first;
  logic         so_last;
  logic         so_valid;
  logic         so_ready;
  logic         overrun_event;
  logic [14:0]  overrun_position;

  always #0.5 clk = ~clk;

  output_stage dut (
    .clk, .rst, .scan_en(1'b0),
    .descriptor_valid, .descriptor_ring, .descriptor_sector, .descriptor_index, .descriptor_first, .descriptor_last,
    .overwrite_valid, .overwrite_ring,
    .out_read_request, .out_read_tag, .out_read_grant, .out_read_data,
    .hd_data, .hd_first, .hd_last, .hd_valid, .hd_ready,
    .so_data, .so_first, .so_last, .so_valid, .so_ready,
    .overrun_event, .overrun_position
  );

  function automatic void fail(input string what);
    $display("OUTPUT STAGE FAIL %s (cycle %0d)", what, cycle);
    $fatal(1, what);
  endfunction

  // SLOT SEQUENCE
  // Sectors of 1 to 4 positions, one in ten of 8 to 75, and after one in
  // three a run of 1 to 9 flush slots. One in five is a run of sectors of 7
  // positions, each followed by one flush slot, so that only flush slots
  // take one ring slot and its position keeps its data. Slot s uses ring
  // slot s mod 8.
  int     slot_serial [int];             // position of each slot, -1 for a flush slot
  int     serial_slot [int];
  int     serial_index [int];
  bit     serial_last [int];
  int     sector_size [int];
  int     sector_base [int];
  int     slots;
  int     sectors;
  int     seed;
  int     stall_rate;
  longint cycle = 0;

  initial begin
    int serials;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_rate)) stall_rate = 1000;
    void'($urandom(seed));
    slots = 0;
    serials = 0;
    sectors = 0;
    while (slots < SLOTS) begin
      int size;
      int sevens;
      if ($urandom_range(0, 4) == 0) begin
        sevens = $urandom_range(2, 12);
        for (int n = 0; n < sevens; n++) begin
          sector_size[sectors] = 7;
          sector_base[sectors] = serials;
          for (int i = 0; i < 7; i++) begin
            serial_index[serials] = i;
            serial_last[serials] = i == 6;
            serial_slot[serials] = slots;
            slot_serial[slots++] = serials++;
          end
          sectors++;
          slot_serial[slots++] = -1;
        end
      end
      size = $urandom_range(0, 9) == 0 ? $urandom_range(8, 75) : $urandom_range(1, 4);
      sector_size[sectors] = size;
      sector_base[sectors] = serials;
      for (int i = 0; i < size; i++) begin
        serial_index[serials] = i;
        serial_last[serials] = i == size - 1;
        serial_slot[serials] = slots;
        slot_serial[slots++] = serials++;
      end
      sectors++;
      if ($urandom_range(0, 2) == 0) begin
        int flushes;
        flushes = $urandom_range(1, 9);
        repeat (flushes) slot_serial[slots++] = -1;
      end
    end
  end

  // The cycle of the write that ends a position's data, -1 if none comes.
  function automatic longint overwrite_cycle(input int serial);
    for (int s = serial_slot[serial] + 8; s < slots; s += 8) begin
      if (slot_serial[s] >= 0) return longint'(s) * SLOT_CYCLES + WRITE_CYCLE;
    end
    return -1;
  endfunction

  // WINDOW
  int slot;
  int slot_cycle;
  int owner [8];                         // position whose data each ring slot holds

  assign slot = int'(cycle / SLOT_CYCLES);
  assign slot_cycle = int'(cycle % SLOT_CYCLES);

  always_comb begin
    descriptor_valid = 1'b0;
    descriptor_ring = '0;
    descriptor_sector = '0;
    descriptor_index = '0;
    descriptor_first = 1'b0;
    descriptor_last = 1'b0;
    overwrite_valid = 1'b0;
    overwrite_ring = '0;
    if (!rst && slot >= WINDOW_SLOTS && slot - WINDOW_SLOTS < slots && slot_cycle == LEAVE_CYCLE
        && slot_serial[slot - WINDOW_SLOTS] >= 0) begin
      int serial;
      serial = slot_serial[slot - WINDOW_SLOTS];
      descriptor_valid = 1'b1;
      descriptor_ring = 3'(slot - WINDOW_SLOTS);
      descriptor_sector = 8'(serial);
      descriptor_index = 7'(serial_index[serial]);
      descriptor_first = serial_index[serial] == 0;
      descriptor_last = serial_last[serial];
    end
    if (!rst && slot < slots && slot_cycle == WRITE_CYCLE + 1 && slot_serial[slot] >= 0) begin
      overwrite_valid = 1'b1;
      overwrite_ring = 3'(slot);
    end
  end

  initial foreach (owner[r]) owner[r] = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 10) rst <= 1'b0;
    if (!rst && slot < slots && slot_cycle == WRITE_CYCLE && slot_serial[slot] >= 0) owner[slot % 8] <= slot_serial[slot];
  end

  // CB READS
  // A grant returns the CB two cycles later, from the position that owned
  // the ring slot in the grant cycle: its number in values 0 to 2, the CB in
  // value 3 and a 1 in value 4, each small enough to pass saturation.
  bit grant_draw;
  bit so_draw;
  bit hd_draw;
  int read_owner [2];
  int read_cb [2];
  int stall_left = 0;

  always @(negedge clk) begin
    grant_draw <= $urandom_range(0, 9) < 7;
    so_draw <= $urandom_range(0, 3) != 0;
    hd_draw <= $urandom_range(0, 3) != 0;
  end

  assign out_read_grant = out_read_request && grant_draw;

  always @(posedge clk) begin
    read_owner[1] <= read_owner[0];
    read_cb[1] <= read_cb[0];
    read_owner[0] <= owner[out_read_tag[6:4]];
    read_cb[0] <= int'(out_read_tag[3:0]);
  end

  always_comb begin
    out_read_data = '0;
    out_read_data[6:0] = 7'(read_owner[1] & 31);
    out_read_data[13:7] = 7'((read_owner[1] >> 5) & 31);
    out_read_data[20:14] = 7'((read_owner[1] >> 10) & 31);
    out_read_data[27:21] = 7'(read_cb[1]);
    out_read_data[34:28] = 7'd1;
  end

  // Stalls of both streams of 2,000 to 14,000 cycles, while positions arrive.
  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
    end else if (cycle < longint'(slots) * SLOT_CYCLES && $urandom_range(0, stall_rate) == 0) begin
      stall_left <= $urandom_range(2000, 14000);
    end
  end

  assign so_ready = stall_left == 0 && so_draw;
  assign hd_ready = stall_left == 0 && hd_draw;

  // SOFT STREAM CHECK
  // Each sector that comes out must be a whole sector of the sequence, in
  // order, with its markers. A position with data must carry its own number
  // and CB numbers, and once zero it stays zero. A position sent all zeros,
  // and every position of a sector left out, must have been overwritten
  // before; so must be every skipped sector, which must be whole.
  int beat = 0;
  int out_serial;
  int zero_from;
  bit position_first;
  int sector_serials [$];
  int next_sector = 0;
  int skipped = 0;
  int drops = 0;
  int data_positions = 0;
  int zero_positions = 0;
  int out_sectors = 0;

  always @(posedge clk) begin
    if (!rst && so_valid && so_ready) begin
      int cb;
      cb = beat / 2;
      if (beat == 0) begin
        out_serial = -1;
        zero_from = -1;
        position_first = so_first;
      end else if (so_first) begin
        fail("so_first inside a position");
      end
      if (beat != 31 && so_last) fail("so_last inside a position");
      if (beat % 2 == 0) begin
        if (so_data[29:24] == 6'd1) begin
          int number;
          number = int'(so_data[5:0]) | int'(so_data[11:6]) << 5 | int'(so_data[17:12]) << 10;
          if (zero_from >= 0) fail("data after zeros in one position");
          if (int'(so_data[23:18]) != cb) fail($sformatf("CB %0d carries CB %0d", cb, so_data[23:18]));
          if (out_serial >= 0 && number != out_serial) fail("one position carries two positions' data");
          out_serial = number;
        end else if (so_data != '0) begin
          fail("beat neither data nor zeros");
        end else if (zero_from < 0) begin
          zero_from = cb;
        end
      end
      beat++;
      if (beat == 32) begin
        beat = 0;
        if (position_first) begin
          if (sector_serials.size() != 0) fail("sector starts inside a sector");
        end else if (sector_serials.size() == 0) begin
          fail("position outside a sector");
        end
        sector_serials.push_back(out_serial);
        if (so_last) match_sector();
      end
    end
  end

  task automatic match_sector();
    int k;
    bit found;

    k = next_sector;
    found = 1'b0;
    while (k < sectors && !found) begin
      found = sector_size[k] == sector_serials.size();
      foreach (sector_serials[i]) begin
        if (sector_serials[i] >= 0 && sector_serials[i] != sector_base[k] + i) found = 1'b0;
      end
      if (!found) k++;
    end
    if (!found) fail($sformatf("a sector of %0d positions matches no sector of the sequence", sector_serials.size()));
    for (int q = next_sector; q < k; q++) begin
      for (int i = 0; i < sector_size[q]; i++) begin
        longint written;
        written = overwrite_cycle(sector_base[q] + i);
        if (written < 0 || written >= cycle) fail($sformatf("sector %0d left out while its position %0d held data", q, i));
      end
    end
    skipped += k - next_sector;
    foreach (sector_serials[i]) begin
      if (sector_serials[i] >= 0) begin
        data_positions++;
      end else begin
        longint written;
        written = overwrite_cycle(sector_base[k] + i);
        if (written < 0 || written >= cycle) fail($sformatf("sector %0d position %0d sent as zeros while it held data", k, i));
        zero_positions++;
      end
    end
    next_sector = k + 1;
    out_sectors++;
    sector_serials = {};
  endtask

  always @(posedge clk) begin
    if (!rst && dut.drop) begin
      drops++;
      if (dut.records + dut.leaving != MAX_WAITING) fail($sformatf("drop with %0d sectors waiting", dut.records + dut.leaving));
    end
  end

  initial begin
    #(SLOTS * SLOT_CYCLES + 60000);
    $display("seed %0d: %0d sectors, %0d sent, %0d dropped, %0d positions with data, %0d all zeros",
             seed, sectors, out_sectors, drops, data_positions, zero_positions);
    if (skipped != drops) fail($sformatf("%0d sectors left out, %0d dropped", skipped, drops));
    if (next_sector != sectors) fail($sformatf("%0d of %0d sectors accounted for", next_sector, sectors));
    $display("OUTPUT STAGE PASS");
    $finish;
  end

endmodule
