module lawu_jdd_bench #(
  parameter string FIXED_TEST = ""  // run taken when no +test is given
) (
  output logic        clk,
  output logic        rst_n,
  output logic        smp_valid,
  output logic        smp_sof,
  output logic [11:0] smp_r0,
  output logic [11:0] smp_r1,
  input  logic [63:0] hd_data,
  input  logic        hd_first,
  input  logic        hd_last,
  input  logic        hd_valid,
  output logic        hd_ready,
  input  logic [95:0] so_data,
  input  logic        so_first,
  input  logic        so_last,
  input  logic        so_valid,
  output logic        so_ready,
  output logic        s_axi_aclk,
  output logic        s_axi_aresetn,
  output logic [11:0] s_axi_awaddr,
  output logic [2:0]  s_axi_awprot,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [11:0] s_axi_araddr,
  output logic [2:0]  s_axi_arprot,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic        irq,
  output logic        scan_en,
  output logic [15:0] scan_in
);

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h008;
  localparam logic [11:0] REG_TARGET_COMMIT  = 12'h00C;
  localparam logic [11:0] REG_TARGET_READER0 = 12'h010;
  localparam logic [11:0] REG_TARGET_READER1 = 12'h014;
  localparam logic [11:0] REG_SECTOR_COUNT   = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h01C;
  localparam logic [11:0] REG_UNMAPPED       = 12'h020;
  localparam logic [31:0] ID_VALUE           = 32'h4C4A_0100;
  localparam logic [31:0] TAP_BITS           = 32'h3F3F_3F3F;

  localparam int STATUS_OVERRUN    = 0;
  localparam int STATUS_DISCARD    = 1;
  localparam int STATUS_PENDING    = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_INDEX_LSB  = 17;
  localparam int STATUS_SECTOR_LSB = 24;

  localparam logic [31:0] OVERRUN_BIT    = 32'd1 << STATUS_OVERRUN;
  localparam logic [31:0] DISCARD_BIT    = 32'd1 << STATUS_DISCARD;
  localparam logic [31:0] PENDING_BIT    = 32'd1 << STATUS_PENDING;
  localparam logic [31:0] CORE_RESET_BIT = 32'd1 << STATUS_CORE_RESET;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // RESETS
  // A pin edge passes a two-flop synchroniser, so a handshake may still
  // complete on the first two edges after a pin falls, and the outputs stay
  // low up to the second edge after it rises.
  localparam int SYNC_EDGES = 2;
  localparam int CORE_RESET_CYCLES = 16;  // minimum length of rst_n low
  localparam int AXI_RESET_CYCLES = 8;    // minimum length of s_axi_aresetn low
  localparam int FIRST_SOF_EDGE = 3;      // first clk edge after rst_n rises that takes a pair

  // SIZES
  localparam int PAIRS_PER_POSITION = 256;
  localparam int HD_BEATS = 8;
  localparam int SO_BEATS = 32;
  localparam int MAX_PAIRS = 65536;
  localparam int MAX_HD = 4096;
  localparam int MAX_SO = 16384;
  localparam int MAX_SECTORS = 32;
  localparam int NO_DAMAGE = 16;
  localparam int AXI_TIMEOUT = 2000;
  localparam int SLOT_CYCLES = 256;
  localparam int WINDOW_SLOTS = 6;      // a position leaves the window in the slot in which it is P-6
  localparam int RING_POSITIONS = 8;    // APP ring slots
  localparam int OVERWRITE_DELAY = 95;  // last pair of the overwriting position to its first first-pass write
  localparam int MAX_WAITING = 16;      // sectors waiting at the output, the one being sent included
  localparam int DISCARD_IDLE = 256;    // idle cycles that discard a partial position

  // CLOCKS
  real period_ns;
  real axi_half_ns;
  real axi_phase_ns;
  longint clk_half_ps;
  longint axi_half_ps;
  longint axi_phase_ps;
  int unsigned seed;
  string test_list;
  string test_name;     // run in progress

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_list = FIXED_TEST;
    void'($value$plusargs("test=%s", test_list));

    // The AXI clock runs 0.1% slower than half the core clock, so its phase
    // against clk sweeps through every value over a few hundred cycles.
    axi_half_ns = period_ns * 1.001;
    axi_phase_ns = period_ns * (0.137 + 0.0731 * (seed % 7));
    clk_half_ps = longint'(period_ns * 500.0);
    axi_half_ps = longint'(axi_half_ns * 1000.0);
    axi_phase_ps = longint'(axi_phase_ns * 1000.0);
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    fork
      forever #(clk_half_ps * 1ps) clk = ~clk;
      begin
        #(axi_phase_ps * 1ps);
        forever #(axi_half_ps * 1ps) s_axi_aclk = ~s_axi_aclk;
      end
    join_none
  end

  longint cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // RANDOM SOURCE
  // A private xorshift gives the same patterns in every simulator.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // FAILURE
  bit failed;
  string rule_checked;  // named in every failure while set

  function automatic void clear_failure();
    failed = 1'b0;
    rule_checked = "";
  endfunction

  function automatic void fail(input string reason);
    string text;

    text = reason;
    if (rule_checked != "") text = {reason, "; rule: ", rule_checked};
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, test %s)", text, cycle, test_name);
      $fatal(1, "BENCH FAIL %s", text);
    end
  endfunction

  // VECTORS
  // Each line sits in a word one bit wider than the file needs. That top bit
  // is set before loading, so a short or missing file is seen.
  logic [24:0]  sample_mem [MAX_PAIRS];
  logic [68:0]  hd_mem [MAX_HD];
  logic [100:0] so_mem [MAX_SO];
  int           sector_pairs [MAX_SECTORS];
  logic [47:0]  sector_taps [MAX_SECTORS];
  int           sector_pair_base [MAX_SECTORS];
  int           sector_hd_base [MAX_SECTORS];
  int           sector_so_base [MAX_SECTORS];
  int           loaded_sectors;
  int           loaded_pairs;
  int           loaded_hd;
  int           loaded_so;

  function automatic void clear_vectors();
    foreach (sample_mem[i]) sample_mem[i] = '1;
    foreach (hd_mem[i]) hd_mem[i] = '1;
    foreach (so_mem[i]) so_mem[i] = '1;
    foreach (sector_pairs[i]) begin
      sector_pairs[i] = 0;
      sector_taps[i] = '0;
      sector_pair_base[i] = 0;
      sector_hd_base[i] = 0;
      sector_so_base[i] = 0;
    end
    loaded_sectors = 0;
    loaded_pairs = 0;
    loaded_hd = 0;
    loaded_so = 0;
  endfunction

  task automatic load_case(input string name, output int first_sector, output int sector_count);
    logic [64:0] lines [MAX_SECTORS];
    string folder;
    int pairs;
    int positions;

    folder = {"tests/cases/", name, "/"};
    foreach (lines[i]) lines[i] = '1;
    $readmemh({folder, "sectors.hex"}, lines);
    first_sector = loaded_sectors;
    sector_count = 0;
    pairs = 0;
    positions = 0;
    for (int i = 0; i < MAX_SECTORS && !lines[i][64]; i++) begin
      if (loaded_sectors >= MAX_SECTORS) fail({"too many sectors loaded with ", name});
      sector_pairs[loaded_sectors] = int'(lines[i][63:48]);
      sector_taps[loaded_sectors] = lines[i][47:0];
      sector_pair_base[loaded_sectors] = loaded_pairs + pairs;
      sector_hd_base[loaded_sectors] = loaded_hd + positions * HD_BEATS;
      sector_so_base[loaded_sectors] = loaded_so + positions * SO_BEATS;
      pairs += sector_pairs[loaded_sectors];
      positions += sector_pairs[loaded_sectors] / PAIRS_PER_POSITION;
      loaded_sectors++;
      sector_count++;
    end
    if (sector_count == 0) fail({"no sectors in ", folder, "sectors.hex"});
    if (loaded_pairs + pairs >= MAX_PAIRS || loaded_hd + positions * HD_BEATS >= MAX_HD || loaded_so + positions * SO_BEATS >= MAX_SO) begin
      fail({"case too large for the bench memories: ", name});
    end

    $readmemh({folder, "samples.hex"}, sample_mem, loaded_pairs);
    $readmemh({folder, "expect_hd.hex"}, hd_mem, loaded_hd);
    $readmemh({folder, "expect_so.hex"}, so_mem, loaded_so);

    // file lengths against sectors.hex
    if (sample_mem[loaded_pairs + pairs - 1][24] || !sample_mem[loaded_pairs + pairs][24]) begin
      fail({folder, "samples.hex does not hold the pairs that sectors.hex lists"});
    end
    if (hd_mem[loaded_hd + positions * HD_BEATS - 1][68] || !hd_mem[loaded_hd + positions * HD_BEATS][68]) begin
      fail({folder, "expect_hd.hex does not hold 8 beats for each complete position"});
    end
    if (so_mem[loaded_so + positions * SO_BEATS - 1][100] || !so_mem[loaded_so + positions * SO_BEATS][100]) begin
      fail({folder, "expect_so.hex does not hold 32 beats for each complete position"});
    end
    loaded_pairs += pairs;
    loaded_hd += positions * HD_BEATS;
    loaded_so += positions * SO_BEATS;
    $display("case %s: %0d sectors, %0d pairs, %0d positions", name, sector_count, pairs, positions);
  endtask

  // EXPECTED POSITIONS
  typedef struct {
    int hd_base;
    int so_base;
    int serial;
    int sector_count;
    int index;
    bit damage_allowed;
    bit data_checked;
  } position_t;

  position_t hd_queue [$];
  position_t so_queue [$];
  int        hd_damage [int];
  int        so_damage [int];
  int        position_serial;
  int        sectors_since_reset;
  bit        damage_allowed;      // taken by the positions of the next sector sent
  bit        data_checked;        // framing alone is checked when low
  int        first_damaged_sector;
  int        first_damaged_index;
  longint    first_damaged_cycle; // overwrite cycle of the first damaged position
  int        damaged_positions;
  int        dropped_positions;
  int        sector_first [$];    // first serial of each sector sent, in order
  int        sector_size [$];
  int        sector_of [int];     // index into sector_first, by serial
  bit        dropped_sector [int]; // by index into sector_first
  int        fill_starts [$];     // {sector count, index, first zero CB} of each damaged position
  int        checked_positions;

  function automatic void clear_expected();
    hd_queue.delete();
    so_queue.delete();
    hd_damage.delete();
    so_damage.delete();
    position_serial = 0;
    sectors_since_reset = 0;
    damage_allowed = 1'b0;
    data_checked = 1'b1;
    first_damaged_sector = -1;
    first_damaged_index = -1;
    first_damaged_cycle = 0;
    damaged_positions = 0;
    dropped_positions = 0;
    sector_first.delete();
    sector_size.delete();
    sector_of.delete();
    dropped_sector.delete();
    fill_starts.delete();
    checked_positions = 0;
  endfunction

  function automatic void expect_sector(input int sector, input int pairs);
    position_t position;

    sector_first.push_back(position_serial);
    sector_size.push_back(pairs / PAIRS_PER_POSITION);
    for (int q = 0; q < pairs / PAIRS_PER_POSITION; q++) begin
      position.hd_base = sector_hd_base[sector] + q * HD_BEATS;
      position.so_base = sector_so_base[sector] + q * SO_BEATS;
      position.serial = position_serial;
      position.sector_count = sectors_since_reset % 256;
      position.index = q;
      position.damage_allowed = damage_allowed;
      position.data_checked = data_checked;
      sector_of[position_serial] = sector_first.size() - 1;
      hd_queue.push_back(position);
      so_queue.push_back(position);
      position_serial++;
    end
    sectors_since_reset++;
  endfunction

  // SAMPLE DRIVER
  // Tasks drive the inputs a fifth of a period after the edge. The simulator
  // runs a nonblocking assignment of an initial block as a blocking one, and
  // the design would race with it.
  bit sample_abort;
  int sectors_started;
  int hole_pair;        // pair of each position that follows a hole, or -1
  int hole_cycles;
  int hole_lengths [$]; // when set, position q of a sector waits hole_lengths[q % size]
  longint completion_cycle [int];  // cycle in which each position's last pair is taken, by serial
  int completion_serial [longint]; // the reverse

  function automatic void clear_sample_driver();
    sample_abort = 1'b0;
    sectors_started = 0;
    hole_pair = -1;
    hole_cycles = 0;
    hole_lengths.delete();
    completion_cycle.delete();
    completion_serial.delete();
  endfunction

  task automatic settle();
    #(period_ns * 0.2ns);
  endtask

  task automatic drive_idle_pair();
    logic [31:0] noise;

    noise = next_random();
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    smp_r0 = noise[11:0];
    smp_r1 = noise[23:12];
  endtask

  // The first pair goes out on the next clk edge. A core reset stops the
  // sector where it is.
  task automatic send_sector(input int sector);
    int first_serial;

    @(posedge clk);
    settle();
    if (sample_abort) return;
    first_serial = position_serial;
    expect_sector(sector, sector_pairs[sector]);
    sectors_started++;
    for (int n = 0; n < sector_pairs[sector]; n++) begin
      if (n > 0) begin
        @(posedge clk);
        settle();
      end
      if (n > 0 && n % PAIRS_PER_POSITION == hole_pair) begin
        int pause;

        pause = hole_cycles;
        if (hole_lengths.size() != 0) pause = hole_lengths[(n / PAIRS_PER_POSITION) % hole_lengths.size()];
        repeat (pause) begin
          drive_idle_pair();
          @(posedge clk);
          settle();
        end
      end
      if (sample_abort) begin
        drive_idle_pair();
        return;
      end
      smp_valid = 1'b1;
      smp_sof = (n == 0);
      {smp_r1, smp_r0} = sample_mem[sector_pair_base[sector] + n][23:0];
      if (n % PAIRS_PER_POSITION == PAIRS_PER_POSITION - 1) begin
        completion_cycle[first_serial + n / PAIRS_PER_POSITION] = cycle;
        completion_serial[cycle] = first_serial + n / PAIRS_PER_POSITION;
      end
    end
  endtask

  task automatic idle_samples(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      settle();
      drive_idle_pair();
    end
  endtask

  task automatic wait_sector_start(input int count, input int extra_cycles);
    while (sectors_started < count) @(posedge clk);
    repeat (extra_cycles) @(posedge clk);
  endtask

  // SLOT FOLLOWER
  // The bench follows the slot timetable on the sample pins, so it knows which
  // later position takes over the ring slot of each position. A flush slot
  // takes a slot number, and so a ring slot, but writes nothing into it.
  int     slot_count;
  longint slot_start;
  int     slot_pairs;
  int     slot_idle;
  longint slot_pending;             // start of the slot of a completed position, or -1
  longint pending_completion;
  int     pending_serial;
  int     last_position_slot;
  int     ring_owner [RING_POSITIONS];
  longint slot_cycle [int];         // start of each slot, by slot number
  int     position_slot [int];      // slot number, by serial
  longint overwrite_cycle [int];    // first first-pass write into the position's ring slot by a later position, by serial

  function automatic void clear_slot_follower();
    slot_count = 0;
    slot_start = 0;
    slot_pairs = 0;
    slot_idle = 0;
    slot_pending = -1;
    pending_completion = 0;
    pending_serial = -1;
    last_position_slot = -WINDOW_SLOTS;
    foreach (ring_owner[r]) ring_owner[r] = -1;
    slot_cycle.delete();
    position_slot.delete();
    overwrite_cycle.delete();
  endfunction

  function automatic void start_slot(input bit with_position);
    int ring;

    ring = slot_count % RING_POSITIONS;
    slot_start = cycle;
    slot_cycle[slot_count] = cycle;
    if (with_position) begin
      if (ring_owner[ring] >= 0) overwrite_cycle[ring_owner[ring]] = pending_completion + OVERWRITE_DELAY;
      ring_owner[ring] = pending_serial;
      if (pending_serial >= 0) position_slot[pending_serial] = slot_count;
      last_position_slot = slot_count;
    end
    slot_count++;
  endfunction

  always @(posedge clk) begin
    bit taken;

    taken = smp_valid === 1'b1;
    if (!rst_n) begin
      clear_slot_follower();
    end else begin
      if (slot_pending == cycle) begin
        start_slot(1'b1);
        slot_pending = -1;
      end else if (slot_pending < 0 && slot_count > 0 && cycle >= slot_start + SLOT_CYCLES
                   && last_position_slot >= slot_count - WINDOW_SLOTS && !taken && slot_pairs == 0) begin
        start_slot(1'b0);
      end

      if (taken) begin
        if (smp_sof) slot_pairs = 0;
        slot_idle = 0;
        slot_pairs++;
        if (slot_pairs == PAIRS_PER_POSITION) begin
          slot_pending = cycle + 1;
          pending_completion = cycle;
          pending_serial = completion_serial.exists(cycle) ? completion_serial[cycle] : -1;
          slot_pairs = 0;
        end
      end else if (slot_pairs != 0) begin
        slot_idle++;
        if (slot_idle == DISCARD_IDLE) slot_pairs = 0;
      end
    end
  end

  // READY PATTERNS
  typedef enum int {READY_HIGH, READY_RANDOM, READY_BURSTY, READY_HELD, READY_BOTH_HELD} ready_mode_t;

  ready_mode_t ready_mode;
  int hd_burst_left;
  int so_burst_left;
  bit hd_held;

  function automatic void clear_readies();
    ready_mode = READY_HIGH;
    hd_burst_left = 0;
    so_burst_left = 0;
    hd_held = 1'b1;
    hd_ready = 1'b0;
    so_ready = 1'b0;
  endfunction

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: begin
        hd_ready <= 1'b1;
        so_ready <= 1'b1;
      end
      READY_RANDOM: begin
        hd_ready <= next_random() % 2 == 0;
        so_ready <= next_random() % 4 != 0;
      end
      READY_BURSTY: begin
        // Both streams stall together, so the low stretches of the two add up.
        // They are kept short enough that the output never falls two slots
        // behind.
        if (hd_burst_left == 0) begin
          hd_ready <= !hd_ready;
          hd_burst_left <= hd_ready ? 10 + next_random() % 100 : 40 + next_random() % 200;
        end else begin
          hd_burst_left <= hd_burst_left - 1;
        end
        if (so_burst_left == 0) begin
          so_ready <= !so_ready;
          so_burst_left <= so_ready ? 10 + next_random() % 80 : 40 + next_random() % 200;
        end else begin
          so_burst_left <= so_burst_left - 1;
        end
      end
      READY_BOTH_HELD: begin
        hd_ready <= hd_held;
        so_ready <= hd_held;
      end
      default: begin
        hd_ready <= hd_held;
        so_ready <= 1'b1;
      end
    endcase
  end

  // OUTPUT CHECKS
  // A CB reaches the output as the model has it or, in a position damaged by
  // an overrun, as zeros from the first overwritten CB on. A CB whose beat is
  // taken before its ring slot is overwritten was read before that too, so it
  // must keep its data.
  bit core_in_reset;
  int hd_beat;
  int so_beat;
  int hd_zero_from;
  int so_zero_from;
  int hd_beats_taken;
  longint sector_first_cycle [$];
  int sector_first_beat [$];
  longint first_beat_cycle [int];  // cycle of each position's first hd beat, by serial
  bit all_zero [int];              // positions that must come out as zeros, by serial
  int zero_fill [int];             // first zero CB of each position sent, by serial
  longint sent_cycle [int];        // cycle in which each position's last beat is taken, by serial

  function automatic void clear_output_checks();
    core_in_reset = 1'b1;
    hd_beat = 0;
    so_beat = 0;
    hd_zero_from = NO_DAMAGE;
    so_zero_from = NO_DAMAGE;
    hd_beats_taken = 0;
    sector_first_cycle.delete();
    sector_first_beat.delete();
    first_beat_cycle.delete();
    all_zero.delete();
    zero_fill.delete();
    sent_cycle.delete();
  endfunction

  function automatic bit ring_slot_kept(input position_t position);
    return !overwrite_cycle.exists(position.serial) || cycle < overwrite_cycle[position.serial];
  endfunction

  // The overrun flag names the position whose damaging write landed first.
  function automatic void note_damage(input position_t position);
    longint overwrite;

    overwrite = overwrite_cycle.exists(position.serial) ? overwrite_cycle[position.serial] : longint'(1) << 62;
    if (first_damaged_sector < 0 || overwrite < first_damaged_cycle) begin
      first_damaged_sector = position.sector_count;
      first_damaged_index = position.index;
      first_damaged_cycle = overwrite;
    end
  endfunction

  function automatic void check_cb(input string stream, input position_t position, input int cb, input bit equal, input bit zero, input bit kept, inout int zero_from);
    if (!position.data_checked) return;
    if (kept && zero && !equal && position.damage_allowed) begin
      fail($sformatf("%s CB %0d of sector %0d position %0d zero filled, though its beat was taken before the position's ring slot was overwritten",
                     stream, cb, position.sector_count, position.index));
    end
    if (zero_from == NO_DAMAGE && equal) return;
    if (zero && zero_from != NO_DAMAGE) return;
    if (zero && position.damage_allowed) begin
      zero_from = cb;
      return;
    end
    fail($sformatf("%s data mismatch in sector %0d position %0d CB %0d", stream, position.sector_count, position.index, cb));
  endfunction

  // Both streams come from the same CB reads, so a damaged position must be
  // zero from the same CB on both.
  function automatic void position_finished(input string stream, input position_t position, input int zero_from);
    int other;

    if (stream == "hd") begin
      hd_damage[position.serial] = zero_from;
      if (!so_damage.exists(position.serial)) return;
      other = so_damage[position.serial];
    end else begin
      so_damage[position.serial] = zero_from;
      if (!hd_damage.exists(position.serial)) return;
      other = hd_damage[position.serial];
    end
    if (other != zero_from) begin
      fail($sformatf("hd and so zero filled from different CBs (%0d, %0d) in sector %0d position %0d",
                     hd_damage[position.serial], so_damage[position.serial], position.sector_count, position.index));
    end
    checked_positions++;
    zero_fill[position.serial] = zero_from;
    sent_cycle[position.serial] = cycle;
    if (all_zero.exists(position.serial) && zero_from != 0) begin
      fail($sformatf("sector %0d position %0d carries data up to CB %0d, though its ring slot was overwritten while it was still queued",
                     position.sector_count, position.index, zero_from - 1));
    end
    if (zero_from != NO_DAMAGE) begin
      damaged_positions++;
      fill_starts.push_back(position.sector_count);
      fill_starts.push_back(position.index);
      fill_starts.push_back(zero_from);
      note_damage(position);
    end
    hd_damage.delete(position.serial);
    so_damage.delete(position.serial);
  endfunction

  always @(posedge clk) begin
    if (!core_in_reset) begin
      if ($isunknown(hd_valid) || $isunknown(so_valid)) fail("hd_valid or so_valid unknown");

      if (hd_valid && hd_queue.size() == 0) fail("hd_valid with no beat due");
      if (hd_valid && hd_ready) begin
        position_t position;
        logic [68:0] line;
        bit equal;
        bit zero;

        position = hd_queue[0];
        line = hd_mem[position.hd_base + hd_beat];
        if (hd_first !== line[67] || hd_last !== line[66]) begin
          fail($sformatf("hd markers %b%b, expected %b%b, in sector %0d position %0d beat %0d",
                         hd_first, hd_last, line[67], line[66], position.sector_count, position.index, hd_beat));
        end
        if (hd_first) begin
          sector_first_cycle.push_back(cycle);
          sector_first_beat.push_back(hd_beats_taken);
        end
        if (hd_beat == 0) first_beat_cycle[position.serial] = cycle;
        for (int half = 0; half < 2; half++) begin
          equal = hd_data[32 * half +: 32] === line[32 * half +: 32];
          zero = hd_data[32 * half +: 32] === 32'd0;
          check_cb("hd", position, 2 * hd_beat + half, equal, zero, ring_slot_kept(position), hd_zero_from);
        end
        hd_beats_taken++;
        hd_beat++;
        if (hd_beat == HD_BEATS) begin
          position_finished("hd", position, hd_zero_from);
          void'(hd_queue.pop_front());
          hd_beat = 0;
          hd_zero_from = NO_DAMAGE;
        end
      end

      if (so_valid && so_queue.size() == 0) fail("so_valid with no beat due");
      if (so_valid && so_ready) begin
        position_t position;
        logic [100:0] line;
        bit equal;
        bit zero;

        position = so_queue[0];
        line = so_mem[position.so_base + so_beat];
        if (so_first !== line[99] || so_last !== line[98]) begin
          fail($sformatf("so markers %b%b, expected %b%b, in sector %0d position %0d beat %0d",
                         so_first, so_last, line[99], line[98], position.sector_count, position.index, so_beat));
        end
        equal = so_data === line[95:0];
        zero = so_data === 96'd0;

        // Two soft beats make one CB, which is zero filled as a whole.
        if (position.data_checked && so_beat % 2 == 1) begin
          if ((so_zero_from == so_beat / 2 && !zero) || (so_zero_from == NO_DAMAGE && !equal && zero)) begin
            fail($sformatf("so CB %0d zero filled in part, sector %0d position %0d", so_beat / 2, position.sector_count, position.index));
          end
        end
        check_cb("so", position, so_beat / 2, equal, zero, ring_slot_kept(position), so_zero_from);
        so_beat++;
        if (so_beat == SO_BEATS) begin
          position_finished("so", position, so_zero_from);
          void'(so_queue.pop_front());
          so_beat = 0;
          so_zero_from = NO_DAMAGE;
        end
      end
    end
  end

  task automatic wait_output_done(input int limit);
    int waited;

    waited = 0;
    while (hd_queue.size() != 0 || so_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("output stalled with %0d hd and %0d so positions still due", hd_queue.size(), so_queue.size()));
    end
  endtask

  task automatic expect_quiet_output(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (hd_valid !== 1'b0 || so_valid !== 1'b0) fail("output beat after the last expected one");
    end
  endtask

  // HANDSHAKES IN RESET
  int core_low_edges;
  int core_high_edges;
  int axi_low_edges;
  int axi_high_edges;

  function automatic void clear_reset_checks();
    core_low_edges = 0;
    core_high_edges = SYNC_EDGES;
    axi_low_edges = 0;
    axi_high_edges = SYNC_EDGES;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges >= SYNC_EDGES && (hd_valid !== 1'b0 || so_valid !== 1'b0)) fail("hd_valid or so_valid asserted in core reset");
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else if (core_high_edges < SYNC_EDGES) begin
      if (core_low_edges > SYNC_EDGES && (hd_valid !== 1'b0 || so_valid !== 1'b0)) begin
        fail("hd_valid or so_valid asserted while the synchronised core reset is still on");
      end
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges == SYNC_EDGES - 1) core_low_edges <= 0;
    end
  end

  always @(posedge s_axi_aclk) begin
    logic busy;

    busy = s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0;
    if (!s_axi_aresetn) begin
      if (axi_low_edges >= SYNC_EDGES && busy) fail("AXI ready or valid asserted in AXI reset");
      if (axi_low_edges > SYNC_EDGES && irq !== 1'b0) fail("irq asserted in AXI reset");
      axi_low_edges <= axi_low_edges + 1;
      axi_high_edges <= 0;
    end else if (axi_high_edges < SYNC_EDGES) begin
      if (axi_low_edges > SYNC_EDGES && busy) fail("AXI ready or valid asserted while the synchronised AXI reset is still on");
      axi_high_edges <= axi_high_edges + 1;
      if (axi_high_edges == SYNC_EDGES - 1) axi_low_edges <= 0;
    end
  end

  // AXI CHANNEL TIMING
  // Out of reset a ready is high exactly while its channel is idle, and a
  // response rises on the second edge after the handshake that completes
  // its request (the later of AW and W for a write).
  bit read_open;
  bit address_open;
  bit data_open;
  int read_edges;
  int write_edges;

  function automatic void clear_channel_checks();
    read_open = 1'b0;
    address_open = 1'b0;
    data_open = 1'b0;
    read_edges = 0;
    write_edges = 0;
  endfunction

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn || axi_high_edges < SYNC_EDGES) begin
      read_open = 1'b0;
      address_open = 1'b0;
      data_open = 1'b0;
    end else begin
      read_edges++;
      write_edges++;
      if (s_axi_arready !== !read_open) fail($sformatf("ARREADY %b with %0d reads outstanding", s_axi_arready, read_open));
      if (s_axi_awready !== !address_open) fail($sformatf("AWREADY %b with %0d write addresses taken", s_axi_awready, address_open));
      if (s_axi_wready !== !data_open) fail($sformatf("WREADY %b with %0d write data taken", s_axi_wready, data_open));
      if (s_axi_rvalid !== (read_open && read_edges >= 2)) fail($sformatf("RVALID %b on edge %0d after the AR handshake", s_axi_rvalid, read_edges));
      if (s_axi_bvalid !== (address_open && data_open && write_edges >= 2)) fail($sformatf("BVALID %b on edge %0d after the write was taken", s_axi_bvalid, write_edges));

      if (s_axi_rvalid && s_axi_rready) read_open = 1'b0;
      if (s_axi_arvalid && s_axi_arready) begin
        read_open = 1'b1;
        read_edges = 0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        address_open = 1'b0;
        data_open = 1'b0;
      end
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)) write_edges = 0;
      if (s_axi_awvalid && s_axi_awready) address_open = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_open = 1'b1;
    end
  end

  // RESET PINS
  // Pins change between clock edges, as an asynchronous reset would, and
  // never in the same picosecond as an edge of either clock, where the
  // synchroniser count would be a race.
  task automatic step_off_edges();
    longint now_ps;

    forever begin
      now_ps = longint'($realtime / 1ps);
      if (now_ps % clk_half_ps != 0 && (now_ps < axi_phase_ps || (now_ps - axi_phase_ps) % axi_half_ps != 0)) return;
      #3ps;
    end
  endtask

  task automatic core_pin_low();
    #(period_ns * 0.31ns);
    step_off_edges();
    core_pin_low_now();
  endtask

  task automatic core_pin_low_now();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    sample_abort = 1'b1;
    hd_queue.delete();
    so_queue.delete();
    sectors_since_reset = 0;
    hd_beat = 0;
    so_beat = 0;
    hd_zero_from = NO_DAMAGE;
    so_zero_from = NO_DAMAGE;
  endtask

  // Checking resumes with the pin, since the synchronised reset still holds
  // the outputs low and no beat is due.
  task automatic core_pin_high();
    #(period_ns * 0.43ns);
    step_off_edges();
    rst_n = 1'b1;
    sample_abort = 1'b0;
    core_in_reset = 1'b0;
  endtask

  task automatic axi_pin_low();
    #(period_ns * 0.29ns);
    step_off_edges();
    s_axi_aresetn = 1'b0;
  endtask

  task automatic axi_pin_high();
    #(period_ns * 0.57ns);
    step_off_edges();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    core_pin_low();
    repeat (cycles) @(posedge clk);
    core_pin_high();
  endtask

  task automatic pulse_axi_reset(input int cycles);
    @(posedge s_axi_aclk);
    axi_pin_low();
    repeat (cycles) @(posedge s_axi_aclk);
    axi_pin_high();
  endtask

  // Both pins fall together, and each rises after its own minimum length.
  // The AXI pin falls anywhere in an s_axi_aclk cycle, so it waits one edge
  // more. The first AXI access follows its own pin at once.
  task automatic pulse_both_resets(input logic [31:0] pattern);
    #(period_ns * 0.31ns);
    step_off_edges();
    s_axi_aresetn = 1'b0;
    core_pin_low_now();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        core_pin_high();
      end
      begin
        repeat (AXI_RESET_CYCLES + 1) @(posedge s_axi_aclk);
        axi_pin_high();
        first_access_after_axi_reset(pattern);
      end
    join
  endtask

  // Call right after rst_n rises: the next send_sector then puts smp_sof on
  // the first edge that may take it.
  task automatic wait_first_sof_edge();
    repeat (FIRST_SOF_EDGE - 2) @(posedge clk);
  endtask

  // AXI4-LITE MASTER
  // The tasks give up when s_axi_aresetn falls, as a master must, and say so
  // through their done flags. A write and a read may run at the same time.
  event axi_write_taken;
  bit axi_write_done;
  bit axi_read_done;

  function automatic void clear_axi_master();
    axi_write_done = 1'b0;
    axi_read_done = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  task automatic axi_write_try(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response_expected = OKAY);
    bit address_taken;
    bit data_taken;
    bit response;
    int waited;

    axi_write_done = 1'b0;
    @(posedge s_axi_aclk);
    settle();
    if (!s_axi_aresetn) return;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    forever begin
      @(posedge s_axi_aclk);
      response = s_axi_bvalid && s_axi_bready;
      if (response && (!address_taken || !data_taken)) fail("BVALID before the write address and data were taken");
      if (response && s_axi_bresp !== response_expected) begin
        fail($sformatf("write of 0x%08h to 0x%03h answered %b, expected %b", data, address, s_axi_bresp, response_expected));
      end
      if (s_axi_awvalid && s_axi_awready) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_taken = 1'b1;
      if (address_taken && data_taken && (s_axi_awvalid || s_axi_wvalid)) ->axi_write_taken;
      settle();
      if (!s_axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (response) begin
        s_axi_bready = 1'b0;
        axi_write_done = 1'b1;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("write to 0x%03h not answered", address));
    end
  endtask

  task automatic axi_read_try(input logic [11:0] address, output logic [31:0] data, input logic [1:0] response_expected = OKAY);
    bit address_taken;
    bit response;
    int waited;

    axi_read_done = 1'b0;
    data = '0;
    @(posedge s_axi_aclk);
    settle();
    if (!s_axi_aresetn) return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_taken = 1'b0;
    waited = 0;
    forever begin
      @(posedge s_axi_aclk);
      response = s_axi_rvalid && s_axi_rready;
      if (response && !address_taken) fail("RVALID before the read address was taken");
      if (response && s_axi_rresp !== response_expected) begin
        fail($sformatf("read of 0x%03h answered %b, expected %b", address, s_axi_rresp, response_expected));
      end
      if (response && $isunknown(s_axi_rdata)) fail($sformatf("read of 0x%03h returned unknown bits", address));
      if (response) data = s_axi_rdata;
      if (s_axi_arvalid && s_axi_arready) address_taken = 1'b1;
      settle();
      if (!s_axi_aresetn) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (address_taken) s_axi_arvalid = 1'b0;
      if (response) begin
        s_axi_rready = 1'b0;
        axi_read_done = 1'b1;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("read of 0x%03h not answered", address));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response_expected = OKAY);
    axi_write_try(address, data, response_expected);
    if (!axi_write_done) fail($sformatf("write to 0x%03h cut by a reset", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] response_expected = OKAY);
    axi_read_try(address, data, response_expected);
    if (!axi_read_done) fail($sformatf("read of 0x%03h cut by a reset", address));
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;

    axi_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h under mask 0x%08h", what, data, address, value, mask));
    end
  endtask

  // The first write after an AXI reset must land: one that a ready idling
  // high took and lost shows on the read-back.
  task automatic first_access_after_axi_reset(input logic [31:0] pattern);
    axi_write(REG_TARGET_READER0, pattern & TAP_BITS);
    axi_expect(REG_TARGET_READER0, '1, pattern & TAP_BITS, "first write after the AXI reset");
    axi_expect(REG_IRQ_ENABLE, '1, '0, "interrupt enable after the AXI reset");
    axi_expect(REG_STATUS, OVERRUN_BIT | DISCARD_BIT, '0, "sticky flags after the AXI reset");
  endtask

  // TARGETS
  longint commit_cycles;

  function automatic void clear_targets();
    commit_cycles = 0;
  endfunction

  function automatic logic [31:0] reader_word(input logic [47:0] taps, input int reader);
    logic [31:0] word;

    word = '0;
    for (int k = 0; k < 4; k++) word[8 * k +: 6] = taps[24 * reader + 6 * k +: 6];
    return word;
  endfunction

  task automatic stage_targets(input logic [47:0] taps);
    axi_write(REG_TARGET_READER0, reader_word(taps, 0));
    axi_write(REG_TARGET_READER1, reader_word(taps, 1));
  endtask

  // A commit is refused while one is pending or the core is in reset.
  task automatic wait_commit_idle();
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
      if (polls > 600) fail($sformatf("target commit still pending or core still in reset, STATUS 0x%08h", status));
    end while (status[STATUS_PENDING] || status[STATUS_CORE_RESET]);
  endtask

  // Stage, commit and wait until the set is complete in the core. The time
  // from the write to the end of the pending flag is kept in commit_cycles.
  task automatic commit_targets(input logic [47:0] taps);
    longint start;

    wait_commit_idle();
    stage_targets(taps);
    start = cycle;
    axi_write(REG_TARGET_COMMIT, 32'd1);
    wait_commit_idle();
    commit_cycles = cycle - start;
  endtask

  // RUN TASKS
  task automatic start_run();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_in_reset = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    smp_r0 = '0;
    smp_r1 = '0;
    random_state = 32'h9E37_79B9 ^ seed;
    fork
      begin
        repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
        core_pin_high();
      end
      begin
        repeat (AXI_RESET_CYCLES + 1) @(posedge s_axi_aclk);
        axi_pin_high();
      end
    join
    axi_expect(REG_ID, '1, ID_VALUE, "identification register");
  endtask

  task automatic expect_clean_status(input string what);
    axi_expect(REG_STATUS, '1, '0, what);
    if (irq !== 1'b0) fail({what, ": irq asserted"});
  endtask

  task automatic finish_run();
    if (hd_damage.size() != 0 || so_damage.size() != 0) fail("a position finished on one stream only");
    if (checked_positions == 0) fail("no position checked");
    $display("%0d positions checked on both streams", checked_positions);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUNS
  int watchdog_cycles;
  int case_first;
  int case_count;

  function automatic void clear_runs();
    watchdog_cycles = 100000;
    case_first = 0;
    case_count = 0;
  endfunction

  task automatic run_workload();
    longint cycles;
    int beats;
    real bits_per_cycle;

    load_case("full2", case_first, case_count);
    watchdog_cycles = 60000;
    start_run();
    commit_targets(sector_taps[case_first]);
    for (int s = 0; s < case_count; s++) send_sector(case_first + s);
    idle_samples(1);
    wait_output_done(4000);
    expect_quiet_output(600);
    if (sector_first_cycle.size() < 2) fail("fewer than two sector starts seen on the hard-decision stream");
    cycles = sector_first_cycle[1] - sector_first_cycle[0];
    beats = sector_first_beat[1] - sector_first_beat[0];
    bits_per_cycle = real'(beats * 64) / real'(cycles);
    $display("FIGURE bits_per_cycle %0.4f", bits_per_cycle);
    expect_clean_status("after the workload");
    axi_expect(REG_SECTOR_COUNT, 32'hFFFF, case_count, "sectors completed");
    axi_expect(REG_DROP_COUNT, 32'hFFFF, 0, "positions dropped");
  endtask

  task automatic run_backpressure();
    load_case("short3", case_first, case_count);
    watchdog_cycles = 50000;
    start_run();
    commit_targets(sector_taps[case_first]);
    ready_mode = READY_RANDOM;
    for (int s = 0; s < case_count; s++) send_sector(case_first + s);
    idle_samples(1);
    wait_output_done(8000);
    ready_mode = READY_BURSTY;
    for (int s = 0; s < case_count; s++) send_sector(case_first + s);
    idle_samples(1);
    wait_output_done(8000);

    // Stalls of 1.4 slots leave the next position queued behind the one on
    // offer. Neither period (603 and 616 cycles for seed 1) is a whole number
    // of slots, so the stalls meet different places of the output queue.
    ready_mode = READY_HELD;
    for (int period = 0; period < 2; period++) begin
      fork
        begin
          for (int s = 0; s < case_count; s++) send_sector(case_first + s);
          idle_samples(1);
        end
        repeat (4 * case_count) begin
          hd_held = 1'b0;
          repeat (360) @(posedge clk);
          hd_held = 1'b1;
          repeat (230 + (seed + period) * 13) @(posedge clk);
        end
      join
      hd_held = 1'b1;
      wait_output_done(8000);
    end
    ready_mode = READY_HIGH;
    expect_quiet_output(300);
    expect_clean_status("after the backpressure patterns");
  endtask

  task automatic run_gaps();
    int gaps [5] = '{0, 1, 255, 256, 3000};
    int sizes_first;
    int sizes_count;

    load_case("short3", case_first, case_count);
    load_case("sizes3", sizes_first, sizes_count);
    watchdog_cycles = 90000;
    start_run();
    commit_targets(sector_taps[case_first]);
    ready_mode = READY_RANDOM;
    send_sector(case_first);
    for (int g = 0; g < 5; g++) begin
      idle_samples(gaps[g]);
      send_sector(case_first + (g + 1) % case_count);
    end

    // A hole inside every position delays each slot by its length, so the
    // slot timetable pauses for one, two or three cycles at each boundary.
    for (int s = 0; s < case_count; s++) begin
      hole_pair = 37 + 50 * s;
      hole_cycles = s + 1;
      send_sector(case_first + s);
    end
    hole_cycles = 1;
    for (int s = 0; s < case_count; s++) begin
      hole_pair = 255 - 40 * s;
      send_sector(case_first + s);
    end
    hole_pair = -1;

    // Sectors of four, five and six positions, each followed by 256 to 259
    // idle cycles. The window of such a sector drains in flush slots, and the
    // next sector's first position completes just before or just after the
    // last of them ends, so its first slot starts right after a flush slot or
    // one to three cycles later.
    idle_samples(300);
    for (int s = 0; s < sizes_count; s++) begin
      for (int gap = 256; gap <= 259; gap++) begin
        send_sector(sizes_first + s);
        idle_samples(gap);
      end
    end
    send_sector(sizes_first);
    idle_samples(1);
    wait_output_done(8000);
    expect_quiet_output(300);
    expect_clean_status("after the gaps");
  endtask

  // Sector A of two positions, then B of eight after 256, 512 and 768 idle
  // cycles, so B's first pair is taken in the cycle in which a flush slot
  // would otherwise start. The model gives the start of the slot in which
  // each position is P-6. The delay from that start to the position's first
  // beat is not documented, so it is measured on the first B's position 0,
  // which leaves in the slot of B's position 6 in mid-sector, and every
  // position must keep it. The readies stay high throughout.
  localparam int MAX_LEAVES = 64;
  localparam int LEAVE_TOLERANCE = 8;  // output reads rank last at the banks, so other traffic may delay them

  task automatic run_flush_edge();
    logic [32:0] leave [MAX_LEAVES];
    int order [6] = '{0, 1, 0, 1, 0, 1};
    int gaps [6] = '{0, 256, 0, 512, 0, 768};
    int sector_of [MAX_LEAVES];
    int index_of [MAX_LEAVES];
    int first_serial;
    int positions;
    int reference;
    longint origin;
    longint latency;
    longint delay;

    load_case("flush2", case_first, case_count);
    positions = 0;
    for (int s = 0; s < 6; s++) begin
      for (int q = 0; q < sector_pairs[case_first + order[s]] / PAIRS_PER_POSITION; q++) begin
        sector_of[positions] = s;
        index_of[positions] = q;
        positions++;
      end
    end
    foreach (leave[i]) leave[i] = '1;
    $readmemh("tests/cases/flush2/expect_leave.hex", leave);
    watchdog_cycles = 20000;
    start_run();
    commit_targets(sector_taps[case_first]);
    first_serial = position_serial;
    for (int s = 0; s < 6; s++) begin
      idle_samples(gaps[s]);
      send_sector(case_first + order[s]);
    end
    idle_samples(1);
    wait_output_done(4000);
    expect_quiet_output(300);
    expect_clean_status("after the flush edges");

    if (leave[positions - 1][32] || !leave[positions][32]) fail("expect_leave.hex does not hold one line for each position sent");
    origin = completion_cycle[first_serial] - (PAIRS_PER_POSITION - 1);
    reference = sector_pairs[case_first] / PAIRS_PER_POSITION;
    latency = first_beat_cycle[first_serial + reference] - (origin + leave[reference][31:0]);
    $display("flush_edge: first beat %0d cycles after the start of the slot in which the position is P-6", latency);

    rule_checked = "a position leaves the window in the slot in which it is P-6, and no flush slot starts in a cycle in which a pair is taken";
    for (int p = 0; p < positions; p++) begin
      delay = first_beat_cycle[first_serial + p] - (origin + leave[p][31:0]);
      if (delay < latency - LEAVE_TOLERANCE || delay > latency + LEAVE_TOLERANCE) begin
        fail($sformatf("sector %0d position %0d first beat in cycle %0d, %0d cycles from the start of its P-6 slot in cycle %0d, expected %0d",
                       sector_of[p], index_of[p], first_beat_cycle[first_serial + p], delay, origin + leave[p][31:0], latency));
      end
    end
  endtask

  // A pause of 1, 3 or 5 cycles between two slots makes the last write-backs
  // of the first meet layer reads of the second in their banks, as the
  // model's register-file study finds. W0 then leaves dirty entries, and R1
  // and R2 drain two of them in one cycle. At this noise the APP values stay
  // off the rails, so a CB that a drain loses changes the soft output. The
  // second pass pauses 1 cycle before every slot, under random readies.
  task automatic run_drains();
    load_case("noisy", case_first, case_count);
    watchdog_cycles = 30000;
    start_run();
    commit_targets(sector_taps[case_first]);
    hole_pair = PAIRS_PER_POSITION - 1;
    hole_lengths = '{1, 3, 5};
    send_sector(case_first);

    hole_lengths = '{1};
    ready_mode = READY_RANDOM;
    send_sector(case_first);
    idle_samples(1);
    hole_lengths.delete();
    hole_pair = -1;
    wait_output_done(8000);
    ready_mode = READY_HIGH;
    expect_quiet_output(300);
    expect_clean_status("after the paused sectors");
  endtask

  // Sectors of 8 and 6 positions leave the APP ring at different offsets
  // before each idle period.
  task automatic run_idle();
    int short_first;
    int short_count;

    load_case("short3", short_first, short_count);
    load_case("cut", case_first, case_count);
    watchdog_cycles = 50000;
    start_run();
    commit_targets(sector_taps[short_first]);
    send_sector(short_first);
    idle_samples(6000);
    wait_output_done(100);
    commit_targets(sector_taps[case_first]);
    send_sector(case_first);
    idle_samples(6000);
    wait_output_done(100);
    axi_write(REG_STATUS, DISCARD_BIT);
    commit_targets(sector_taps[short_first + 1]);
    send_sector(short_first + 1);
    idle_samples(9000);
    send_sector(short_first + 2);
    idle_samples(1);
    wait_output_done(8000);
    expect_quiet_output(300);
    expect_clean_status("after the idle periods");
  endtask

  task automatic run_saturate();
    load_case("saturate", case_first, case_count);
    watchdog_cycles = 10000;
    start_run();
    commit_targets(sector_taps[case_first]);
    for (int s = 0; s < case_count; s++) send_sector(case_first + s);
    idle_samples(1);
    wait_output_done(4000);
    expect_quiet_output(300);
    expect_clean_status("after the full-scale sector");
  endtask

  task automatic run_cut();
    load_case("cut", case_first, case_count);
    watchdog_cycles = 20000;
    start_run();
    commit_targets(sector_taps[case_first]);
    axi_write(REG_IRQ_ENABLE, DISCARD_BIT);

    // smp_sof of B 50 cycles after A stops inside a position
    send_sector(case_first);
    idle_samples(50);
    send_sector(case_first + 1);
    idle_samples(1);
    wait_output_done(4000);
    axi_expect(REG_STATUS, '1, DISCARD_BIT, "discard flag after smp_sof inside a position");
    if (irq !== 1'b1) fail("irq low with the discard flag set and enabled");
    axi_write(REG_STATUS, DISCARD_BIT);
    expect_clean_status("after clearing the discard flag");

    // a partial position left by idle samples
    send_sector(case_first);
    idle_samples(200);
    axi_expect(REG_STATUS, DISCARD_BIT, '0, "discard flag 200 cycles into the idle samples");
    idle_samples(1500);
    wait_output_done(4000);
    axi_expect(REG_STATUS, '1, DISCARD_BIT, "discard flag after 256 idle cycles");
    axi_write(REG_STATUS, DISCARD_BIT);

    // a clean sector afterwards
    send_sector(case_first + 1);
    idle_samples(1);
    wait_output_done(4000);
    expect_quiet_output(300);
    expect_clean_status("after the sector that follows the cuts");
  endtask

  // Damaged positions of the overrun run and the CB each is zero from. The
  // stall holds the output with CBs 0 to 14 of position 2 read, so the
  // overwrites of positions 2 to 4 land during the stall. Position 5 is
  // overwritten after the stall, at cycle 94 of the slot of position 13,
  // between the reads of its CBs 14 and 15, so its fill shows the cycle of
  // that first-pass write.
  localparam int OVERRUN_FILLS = 4;
  localparam int OVERRUN_FILL [OVERRUN_FILLS][3] = '{'{0, 2, 15}, '{0, 3, 0}, '{0, 4, 0}, '{0, 5, 15}};

  task automatic run_overrun();
    logic [31:0] status;

    load_case("short3", case_first, case_count);
    watchdog_cycles = 20000;
    start_run();
    commit_targets(sector_taps[case_first]);
    axi_write(REG_IRQ_ENABLE, OVERRUN_BIT);
    ready_mode = READY_HELD;
    hd_held = 1'b1;

    // hd_ready low for 1100 cycles, more than four slots, after four beats
    // of position 2
    damage_allowed = 1'b1;
    fork
      begin
        send_sector(case_first);
        damage_allowed = 1'b0;
        send_sector(case_first + 1);
        idle_samples(300);
        send_sector(case_first + 2);
        idle_samples(1);
      end
      begin
        while (hd_beats_taken < 2 * HD_BEATS + 4) @(posedge clk);
        hd_held = 1'b0;
        repeat (1100) @(posedge clk);
        hd_held = 1'b1;
      end
    join
    wait_output_done(8000);
    expect_quiet_output(300);
    if (damaged_positions == 0) fail("no position damaged by a stall of more than two slots");
    $display("overrun: %0d positions damaged, the first is sector %0d position %0d", damaged_positions, first_damaged_sector, first_damaged_index);

    // where each zero fill starts
    if (damaged_positions != OVERRUN_FILLS) fail($sformatf("%0d positions damaged, expected %0d", damaged_positions, OVERRUN_FILLS));
    for (int d = 0; d < OVERRUN_FILLS; d++) begin
      $display("overrun: sector %0d position %0d zero from CB %0d", fill_starts[3 * d], fill_starts[3 * d + 1], fill_starts[3 * d + 2]);
      if (fill_starts[3 * d] != OVERRUN_FILL[d][0] || fill_starts[3 * d + 1] != OVERRUN_FILL[d][1] || fill_starts[3 * d + 2] != OVERRUN_FILL[d][2]) begin
        fail($sformatf("sector %0d position %0d zero from CB %0d, expected position %0d from CB %0d",
                       fill_starts[3 * d], fill_starts[3 * d + 1], fill_starts[3 * d + 2], OVERRUN_FILL[d][1], OVERRUN_FILL[d][2]));
      end
    end

    axi_read(REG_STATUS, status);
    if (!status[STATUS_OVERRUN]) fail("overrun flag not set");
    if (status[STATUS_SECTOR_LSB +: 8] != first_damaged_sector[7:0] || status[STATUS_INDEX_LSB +: 7] != first_damaged_index[6:0]) begin
      fail($sformatf("overrun flag names sector %0d position %0d, the first damaged was sector %0d position %0d",
                     status[STATUS_SECTOR_LSB +: 8], status[STATUS_INDEX_LSB +: 7], first_damaged_sector, first_damaged_index));
    end
    if (irq !== 1'b1) fail("irq low with the overrun flag set and enabled");
    axi_expect(REG_DROP_COUNT, 32'hFFFF, damaged_positions, "damaged positions counted");
    axi_write(REG_STATUS, OVERRUN_BIT);
    expect_clean_status("after clearing the overrun flag");
  endtask

  // Both readies drop in cycle 60 of the slot in which the position at the
  // head of the output is P-6, before its first read, and stay low for the
  // given number of slots. A position behind the head that has its ring slot
  // overwritten before the readies return cannot have been read, so it must
  // come out as zeros.
  localparam int STALL_START = 60;      // cycle of the head's P-6 slot

  task automatic stall_outputs(input int head, input int slots, input int extra_cycles = 0);
    longint start;

    while (!completion_cycle.exists(head + WINDOW_SLOTS)) @(posedge clk);
    start = completion_cycle[head + WINDOW_SLOTS] + 1 + STALL_START;
    hold_readies(head, start, start + slots * SLOT_CYCLES + extra_cycles);
  endtask

  // The late positions and the dropped sectors are settled before the
  // readies return, while the output still holds every position behind the
  // head.
  int     stall_head;
  longint stall_stop;

  task automatic hold_readies(input int head, input longint start, input longint stop);
    int late;

    do begin
      @(posedge clk);
      settle();
    end while (cycle < start - 1);
    hd_held = 1'b0;
    while (cycle < stop - 1) begin
      @(posedge clk);
      settle();
    end

    drop_waiting_sectors(head, start, stop);
    stall_head = head;
    stall_stop = stop;
    late = 0;
    for (int serial = head + 1; serial < position_serial; serial++) begin
      if (overwrite_cycle.exists(serial) && overwrite_cycle[serial] <= stop && !dropped_sector.exists(sector_of[serial])) begin
        all_zero[serial] = 1'b1;
        late++;
      end
    end
    hd_held = 1'b1;
    $display("stall of %0d cycles from cycle %0d: the %0d positions after the head must be all zeros",
             stop - start, start, late);
  endtask

  // DROPPED SECTORS
  // Of the sectors at the output, the one at the head has started to be sent.
  // A queued position is all zeros once its ring slot is overwritten, and an
  // overwrite inside the slot of a leave may fall on either side of it, so
  // the bench stops there rather than guess.
  typedef enum int {SECTOR_HOLDS_DATA, SECTOR_ZERO, SECTOR_UNSURE} sector_state_t;

  function automatic sector_state_t sector_state(input int sector, input longint leave_start);
    sector_state_t state;

    state = SECTOR_ZERO;
    for (int serial = sector_first[sector]; serial < sector_first[sector] + sector_size[sector]; serial++) begin
      if (!overwrite_cycle.exists(serial) || overwrite_cycle[serial] >= leave_start + SLOT_CYCLES) return SECTOR_HOLDS_DATA;
      if (overwrite_cycle[serial] >= leave_start) state = SECTOR_UNSURE;
    end
    return state;
  endfunction

  function automatic void drop_sector(input int sector);
    position_t position;

    for (int serial = sector_first[sector]; serial < sector_first[sector] + sector_size[sector]; serial++) begin
      position.serial = -1;
      foreach (hd_queue[i]) begin
        if (hd_queue[i].serial == serial) begin
          if (i == 0 && hd_beat != 0) fail($sformatf("bench: sector %0d dropped after its first hd beat", sector));
          position = hd_queue[i];
          hd_queue.delete(i);
          break;
        end
      end
      foreach (so_queue[i]) begin
        if (so_queue[i].serial == serial) begin
          if (i == 0 && so_beat != 0) fail($sformatf("bench: sector %0d dropped after its first so beat", sector));
          so_queue.delete(i);
          break;
        end
      end
      if (position.serial != serial) fail($sformatf("bench: serial %0d to be dropped is not queued", serial));
      note_damage(position);
      dropped_positions++;
    end
    dropped_sector[sector] = 1'b1;
    $display("sector %0d (%0d positions from serial %0d) must be dropped", position.sector_count, sector_size[sector], sector_first[sector]);
  endfunction

  // Each sector waits from the leave of its first position. Nothing is sent
  // between start and stop, so the count rises by one at each such leave
  // and falls only by the drops.
  function automatic void drop_waiting_sectors(input int head, input longint start, input longint stop);
    int waiting [$];
    int leave_slot;
    longint leave_start;
    int choice;

    for (int sector = sector_of[head]; sector < sector_first.size(); sector++) begin
      if (!position_slot.exists(sector_first[sector])) break;
      leave_slot = position_slot[sector_first[sector]] + WINDOW_SLOTS;
      if (!slot_cycle.exists(leave_slot) || slot_cycle[leave_slot] >= stop) break;
      leave_start = slot_cycle[leave_slot];
      if (waiting.size() == MAX_WAITING) begin
        if (leave_start < start || leave_start + SLOT_CYCLES > stop) begin
          fail($sformatf("bench: %0d sectors wait when the first position of serial %0d leaves the window in a slot that the stall covers only in part",
                         MAX_WAITING, sector_first[sector]));
        end
        choice = -1;
        for (int w = 1; w < waiting.size() && choice < 0; w++) begin
          case (sector_state(waiting[w], leave_start))
            SECTOR_ZERO: choice = w;
            SECTOR_UNSURE: fail($sformatf("bench: the sector from serial %0d is overwritten in the slot in which serial %0d leaves the window",
                                          sector_first[waiting[w]], sector_first[sector]));
            default: ;
          endcase
        end
        if (choice < 0) fail($sformatf("no waiting sector can be dropped when serial %0d leaves the window", sector_first[sector]));
        drop_sector(waiting[choice]);
        waiting.delete(choice);
      end
      waiting.push_back(sector);
    end
  endfunction

  // After the readies return, a further leave must find fewer than 16
  // sectors waiting, or the rule allows a drop that the bench has not
  // settled.
  function automatic void expect_no_late_drop(input int head, input longint stop);
    int waiting;
    int leave_slot;

    for (int sector = sector_of[head]; sector < sector_first.size(); sector++) begin
      if (!position_slot.exists(sector_first[sector])) fail($sformatf("bench: no slot seen for serial %0d", sector_first[sector]));
      leave_slot = position_slot[sector_first[sector]] + WINDOW_SLOTS;
      if (!slot_cycle.exists(leave_slot)) fail($sformatf("bench: serial %0d never left the window", sector_first[sector]));
      if (slot_cycle[leave_slot] < stop) continue;
      waiting = 0;
      for (int older = sector_of[head]; older < sector; older++) begin
        int last;

        last = sector_first[older] + sector_size[older] - 1;
        if (!dropped_sector.exists(older) && (!sent_cycle.exists(last) || sent_cycle[last] >= slot_cycle[leave_slot])) waiting++;
      end
      if (waiting >= MAX_WAITING) begin
        fail($sformatf("bench: %0d sectors still wait when the first position of serial %0d leaves the window in cycle %0d after the stall",
                       waiting, sector_first[sector], slot_cycle[leave_slot]));
      end
    end
  endfunction

  task automatic expect_overrun_status(input int drops, input string what);
    logic [31:0] status;

    expect_quiet_output(300);
    axi_read(REG_STATUS, status);
    if (!status[STATUS_OVERRUN]) fail({"overrun flag not set ", what});
    if (status[STATUS_SECTOR_LSB +: 8] != first_damaged_sector[7:0] || status[STATUS_INDEX_LSB +: 7] != first_damaged_index[6:0]) begin
      fail($sformatf("overrun flag names sector %0d position %0d %s, the first damaged was sector %0d position %0d",
                     status[STATUS_SECTOR_LSB +: 8], status[STATUS_INDEX_LSB +: 7], what, first_damaged_sector, first_damaged_index));
    end
    axi_expect(REG_DROP_COUNT, 32'hFFFF, drops, {"damaged positions counted ", what});
    axi_write(REG_STATUS, OVERRUN_BIT);
    first_damaged_sector = -1;
    first_damaged_index = -1;
  endtask

  task automatic run_stall();
    int head;

    load_case("stall4", case_first, case_count);
    watchdog_cycles = 40000;
    start_run();
    commit_targets(sector_taps[case_first]);
    ready_mode = READY_BOTH_HELD;
    hd_held = 1'b1;
    rule_checked = "every position that leaves the window is sent in full with its markers, however long the stall";

    // 20 slots inside one sector of 32 positions
    damage_allowed = 1'b1;
    head = position_serial;
    fork
      begin
        send_sector(case_first);
        idle_samples(1);
      end
      stall_outputs(head, 20);
    join
    wait_output_done(12000);
    expect_overrun_status(damaged_positions, "after a stall of 20 slots");
    $display("stall: %0d positions damaged after 20 slots", damaged_positions);

    // 40 slots across the boundary of a sector of 18 positions and one of 24
    head = position_serial;
    fork
      begin
        send_sector(case_first + 1);
        send_sector(case_first + 2);
        idle_samples(1);
      end
      stall_outputs(head, 40);
    join
    if (!all_zero.exists(head + 17) || !all_zero.exists(head + 18)) fail("the late positions do not span the sector boundary");
    wait_output_done(16000);
    expect_overrun_status(damaged_positions, "after a stall of 40 slots");
    $display("stall: %0d positions damaged in all", damaged_positions);

    // a sector without stalls
    rule_checked = "";
    damage_allowed = 1'b0;
    send_sector(case_first + 3);
    idle_samples(1);
    wait_output_done(4000);
    expect_quiet_output(300);
    axi_expect(REG_DROP_COUNT, 32'hFFFF, damaged_positions, "damaged positions after the sector that follows the stalls");
    expect_clean_status("after the sector that follows the stalls");
  endtask

  // SHORT SECTORS UNDER LONG STALLS
  // Sectors of two or seven positions, so that many sectors wait at the
  // output. Every position of a sector that is not dropped must come out in
  // order with its sector's markers.
  // Behind the head, a position whose ring slot was overwritten during the
  // stall is all zeros, and one whose slot was not keeps its data up to the
  // CB read at the overwrite. The flag names the first damaged position,
  // and DROP_COUNT counts a dropped position once, for its damage.
  localparam string LONG_STALL_RULE = {"however long both streams stall, a position that is sent is sent in full with its markers, ",
                                       "a position that still holds data is sent with that data, and a sector is never sent in part"};
  localparam int TWOS_FLUSH_SECTOR = 17;  // follows 300 idle cycles in stall_short
  localparam int TWOS_KEPT = 26;          // its ring slot is next taken by a flush slot
  localparam int TWOS_TAKEOVER = 41;      // first position to write into that ring slot again
  localparam int RING_KEPT = 9;           // last position of the first sector of ring8
  localparam int DROP_STALL_SLOTS = 39;
  localparam int DROP_HEAD_BEATS = 2;     // hd beats of the head taken before the stall of stall_drop

  task automatic start_stall_run(input string name);
    load_case(name, case_first, case_count);
    watchdog_cycles = 40000;
    start_run();
    commit_targets(sector_taps[case_first]);
    ready_mode = READY_BOTH_HELD;
    hd_held = 1'b1;
    damage_allowed = 1'b1;
    rule_checked = LONG_STALL_RULE;
  endtask

  task automatic finish_stall_run();
    wait_output_done(16000);
    $display("%s: %0d positions sent, %0d damaged, %0d dropped", test_name, checked_positions, damaged_positions, dropped_positions);
    expect_overrun_status(damaged_positions + dropped_positions, "after the stall");
    expect_no_late_drop(stall_head, stall_stop);
  endtask

  function automatic void expect_kept(input int serial);
    if (!zero_fill.exists(serial)) fail($sformatf("position of serial %0d not sent", serial));
    if (zero_fill[serial] != NO_DAMAGE) begin
      fail($sformatf("sector %0d position %0d zero from CB %0d, though no position had written into its ring slot when it was sent",
                     sector_of[serial], serial - sector_first[sector_of[serial]], zero_fill[serial]));
    end
  endfunction

  // 25 sectors of two positions, with 300 idle cycles before sector 17, and
  // both readies low up to cycle 100 of slot 33. Slot 34 is a flush slot in
  // ring slot 2, so position 26 keeps its data until slot 42.
  task automatic run_stall_short();
    int head;

    start_stall_run("twos25");
    head = position_serial;
    fork
      begin
        for (int s = 0; s < case_count; s++) begin
          if (s == TWOS_FLUSH_SECTOR) idle_samples(300);
          send_sector(case_first + s);
        end
        idle_samples(1);
      end
      stall_outputs(head, 27, 40);
    join
    wait_output_done(16000);
    if (!overwrite_cycle.exists(head + TWOS_KEPT) || overwrite_cycle[head + TWOS_KEPT] != completion_cycle[head + TWOS_TAKEOVER] + OVERWRITE_DELAY) begin
      fail("bench: the flush slot after sector 16 does not take the ring slot of position 26");
    end
    expect_kept(head + TWOS_KEPT);
    finish_stall_run();
  endtask

  // 24 sectors of two positions back to back, both readies low for 30
  // slots. Sixteen sectors wait at the end, one short of a drop.
  task automatic run_stall_sixteen();
    int head;

    start_stall_run("twos25");
    head = position_serial;
    fork
      begin
        for (int s = 0; s < case_count - 1; s++) send_sector(case_first + s);
        idle_samples(1);
      end
      stall_outputs(head, 30);
    join
    finish_stall_run();
  endtask

  // Ten positions, seven at once, then six sectors of seven after 300 idle
  // cycles each. Every later slot of ring slot 1 is a flush slot, so
  // position 9 is never overwritten.
  task automatic run_stall_ring();
    int head;

    start_stall_run("ring8");
    head = position_serial;
    fork
      begin
        for (int s = 0; s < case_count; s++) begin
          if (s > 1) idle_samples(300);
          send_sector(case_first + s);
        end
        idle_samples(1);
      end
      stall_outputs(head, 40);
    join
    wait_output_done(16000);
    if (overwrite_cycle.exists(head + RING_KEPT)) fail("bench: a position wrote into the ring slot of the first sector's last position");
    expect_kept(head + RING_KEPT);
    finish_stall_run();
  endtask

  // 24 sectors of two positions back to back. Both readies drop after the
  // head's first two beats and return in cycle 60 of slot 45, an odd slot,
  // so that no sector's first position leaves the window in the slot in
  // which the output starts again.
  task automatic run_stall_drop();
    int head;
    longint stop;

    start_stall_run("twos25");
    rule_checked = {LONG_STALL_RULE, ", and a whole all-zero sector is dropped only when a further sector leaves the window while 16 wait"};
    head = position_serial;
    fork
      begin
        for (int s = 0; s < case_count - 1; s++) send_sector(case_first + s);
        idle_samples(1);
      end
      begin
        while (!completion_cycle.exists(head + WINDOW_SLOTS)) @(posedge clk);
        stop = completion_cycle[head + WINDOW_SLOTS] + 1 + STALL_START + DROP_STALL_SLOTS * SLOT_CYCLES;
        while (hd_beats_taken < DROP_HEAD_BEATS) @(posedge clk);
        hold_readies(head, cycle + 1, stop);
      end
    join
    if (dropped_positions == 0) fail("bench: the stall never left 16 sectors waiting");
    finish_stall_run();
  endtask

  // Sectors of two, three and one positions in turn, the first ten back to
  // back and the rest in groups of three, each group followed by 600 idle
  // cycles and so by two flush slots. The flush slots fall in ring slots 2
  // and 3, so both positions of sector 9 keep their data. At the first drop
  // sector 8 (one position of zeros) and sector 9 are the eighth and ninth
  // sectors behind the head. Both readies drop after the head's first two
  // beats and return in cycle 60 of slot 47, after three drops and in a
  // slot in which no first position leaves.
  localparam int MIXED_KEPT_SECTOR = 9;
  localparam int MIXED_GAP = 600;
  localparam int MIXED_STALL_SLOTS = 41;  // from the head's P-6 slot to the return of the readies
  localparam int MIXED_GAPS_IN_STALL = 3;

  task automatic run_stall_mixed();
    int head;
    longint stop;

    start_stall_run("mixed21");
    rule_checked = {LONG_STALL_RULE, ", and a whole all-zero sector is dropped only when a further sector leaves the window while 16 wait"};
    head = position_serial;
    fork
      begin
        for (int s = 0; s < case_count; s++) begin
          send_sector(case_first + s);
          if (s > MIXED_KEPT_SECTOR && (s - MIXED_KEPT_SECTOR) % 3 == 0) idle_samples(MIXED_GAP);
        end
        idle_samples(1);
      end
      begin
        while (!completion_cycle.exists(head + WINDOW_SLOTS)) @(posedge clk);
        stop = completion_cycle[head + WINDOW_SLOTS] + 1 + STALL_START + MIXED_STALL_SLOTS * SLOT_CYCLES
               + MIXED_GAPS_IN_STALL * (MIXED_GAP - 2 * SLOT_CYCLES);
        while (hd_beats_taken < DROP_HEAD_BEATS) @(posedge clk);
        hold_readies(head, cycle + 1, stop);
      end
    join
    if (stop != slot_cycle[position_slot[head] + WINDOW_SLOTS + MIXED_STALL_SLOTS] + STALL_START) begin
      fail("bench: the readies do not return in cycle 60 of a slot");
    end
    if (dropped_positions == 0) fail("bench: the stall never left 16 sectors waiting");

    wait_output_done(16000);
    for (int serial = sector_first[MIXED_KEPT_SECTOR]; serial < sector_first[MIXED_KEPT_SECTOR + 1]; serial++) begin
      if (overwrite_cycle.exists(serial)) fail($sformatf("bench: a position wrote into the ring slot of serial %0d", serial));
      expect_kept(serial);
    end
    finish_stall_run();
  endtask

  // Sectors A, B, B, A back to back. Each later set is committed 100 cycles
  // after smp_sof, while the previous sector still holds the idle set, so a
  // copy that came too early would change that sector's last positions.
  task automatic run_targets();
    logic [31:0] data;
    logic [47:0] set_a;
    logic [47:0] set_b;
    int order [4] = '{0, 1, 1, 0};
    int first_sof;

    load_case("targets2", case_first, case_count);
    if (case_count < 2) fail("targets2 needs two sectors");
    set_a = sector_taps[case_first];
    set_b = sector_taps[case_first + 1];
    if (set_a == set_b) fail("targets2 sectors share one target set");
    watchdog_cycles = 30000;
    start_run();
    commit_targets(set_a);
    ready_mode = READY_RANDOM;
    first_sof = sectors_started;
    fork
      begin
        for (int s = 0; s < 4; s++) send_sector(case_first + order[s]);
        idle_samples(1);
      end
      begin
        // B while the first sector arrives, with the idle set free
        wait_sector_start(first_sof + 1, 500);
        commit_targets(set_b);

        for (int s = 1; s < 3; s++) begin
          wait_sector_start(first_sof + s + 1, 100);
          stage_targets(sector_taps[case_first + order[s + 1]]);
          axi_write(REG_TARGET_COMMIT, 32'd1);
          axi_expect(REG_STATUS, PENDING_BIT, PENDING_BIT, "commit pending while the idle set is in use");

          // Staging writes are taken while the commit waits, a second commit
          // is refused, and neither changes the set in flight.
          stage_targets(~sector_taps[case_first + order[s + 1]]);
          axi_write(REG_TARGET_COMMIT, 32'd1, SLVERR);
          wait_commit_idle();
          if (sectors_started != first_sof + s + 1) fail("commit still pending at the next smp_sof");
        end

        // A staged set without a commit never becomes active.
        stage_targets(set_b);
      end
    join
    wait_output_done(8000);
    expect_quiet_output(300);

    // read and write of one register in the same cycle, then a cycle apart
    axi_write(REG_TARGET_READER1, 32'h0102_0304);
    fork
      axi_write(REG_TARGET_READER1, 32'h1112_1314);
      axi_read(REG_TARGET_READER1, data);
    join
    if (data !== 32'h0102_0304) fail($sformatf("read in the cycle of a write returned 0x%08h, expected the old value", data));
    fork
      axi_write(REG_TARGET_READER1, 32'h2122_2324);
      begin
        @(posedge s_axi_aclk);
        axi_read(REG_TARGET_READER1, data);
      end
    join
    if (data !== 32'h2122_2324) fail($sformatf("read a cycle after a write returned 0x%08h, expected the new value", data));

    // unmapped offsets
    axi_write(REG_UNMAPPED, 32'hFFFF_FFFF, SLVERR);
    axi_read(12'hFFC, data, SLVERR);
    if (data !== '0) fail("read of an unmapped offset returned data");
    axi_expect(REG_IRQ_ENABLE, '1, '0, "interrupt enable after writes to unmapped offsets");
    expect_clean_status("after the target changes");
  endtask

  // A commit that waits for the idle set must be copied once the last turbo
  // pass that uses the set has ended, by cycle 224 of the slot in which its
  // position is P-3, and not before. COMMIT_PENDING is read 40 clk cycles
  // after the later of the commit write and that cycle.
  localparam int TURBO_END = 224;     // cycle of the P-3 slot by which the turbo update is written
  localparam int PENDING_DELAY = 40;  // copy within 5 clk cycles, flag within 30 ns after it

  longint commit_written;

  task automatic commit_in_cycle(input logic [47:0] taps);
    stage_targets(taps);
    fork
      axi_write(REG_TARGET_COMMIT, 32'd1);
      begin
        @(axi_write_taken);
        @(posedge s_axi_aclk);
        commit_written = cycle;
      end
    join
  endtask

  task automatic run_commit_busy();
    logic [31:0] status;
    logic [47:0] set_x;
    logic [47:0] set_y;
    logic [47:0] set_z;
    int first_serial;
    int last_b;
    longint turbo_slot;

    load_case("commit2", case_first, case_count);
    set_x = sector_taps[case_first];
    set_y = {set_x[23:0], set_x[47:24]};
    set_z = sector_taps[case_first + 1];
    watchdog_cycles = 20000;
    start_run();
    commit_targets(set_x);
    rule_checked = "a commit waits only while the idle set's tag is on a position whose turbo pass has not ended";

    // A on x, y copied into the other set as soon as A's first position is
    // in. No pairs until A's last position is P-3 (slot start S), then B's
    // first pair in S+255, one cycle before the next flush slot would start.
    // z is staged and committed from S+264, after A's last turbo pass, while
    // B's first position is still arriving.
    first_serial = position_serial;
    fork
      begin
        send_sector(case_first);
        idle_samples(4 * SLOT_CYCLES - 1);
        send_sector(case_first + 1);
        idle_samples(1);
      end
      begin
        while (!completion_cycle.exists(first_serial)) @(posedge clk);
        repeat (16) @(posedge clk);
        commit_targets(set_y);

        while (!completion_cycle.exists(first_serial + 1)) @(posedge clk);
        turbo_slot = completion_cycle[first_serial + 1] + 1 + 3 * SLOT_CYCLES;
        while (cycle < turbo_slot + TURBO_END + PENDING_DELAY) @(posedge clk);
        commit_in_cycle(set_z);
        repeat (PENDING_DELAY) @(posedge clk);
        axi_read(REG_STATUS, status);
        $display("commit_busy: z written in cycle S+%0d, STATUS read back by S+%0d", commit_written - turbo_slot, cycle - turbo_slot);
        if (status[STATUS_PENDING]) begin
          fail($sformatf("COMMIT_PENDING still 1 in a read issued %0d clk cycles after the commit write in cycle S+%0d; the last turbo pass on the idle set ended by S+%0d",
                         PENDING_DELAY, commit_written - turbo_slot, TURBO_END));
        end
        wait_commit_idle();
      end
    join

    // y into the free set, then x into the set that B holds. x is written in
    // the slot in which B's last position is P-2, while the turbo detector
    // runs on it, and must wait until that pass has ended.
    commit_targets(set_y);
    last_b = first_serial + sector_pairs[case_first] / PAIRS_PER_POSITION + sector_pairs[case_first + 1] / PAIRS_PER_POSITION - 1;
    while (!completion_cycle.exists(last_b)) @(posedge clk);
    turbo_slot = completion_cycle[last_b] + 1 + 3 * SLOT_CYCLES;
    while (cycle < turbo_slot - SLOT_CYCLES + 64) @(posedge clk);
    commit_in_cycle(set_x);
    repeat (PENDING_DELAY) @(posedge clk);
    axi_read(REG_STATUS, status);
    $display("commit_busy: x written in cycle %0d of the P-2 slot, STATUS read back by cycle %0d",
             commit_written - turbo_slot + SLOT_CYCLES, cycle - turbo_slot + SLOT_CYCLES);
    if (cycle >= turbo_slot) fail("STATUS read of the early commit ended after the P-3 slot started");
    if (!status[STATUS_PENDING]) fail("COMMIT_PENDING 0 while the turbo detector still runs on a position that carries the idle set's tag");
    while (cycle < turbo_slot + TURBO_END + PENDING_DELAY) @(posedge clk);
    axi_read(REG_STATUS, status);
    if (status[STATUS_PENDING]) begin
      fail($sformatf("COMMIT_PENDING still 1 in a read issued in cycle S+%0d; the last turbo pass on the idle set ended by S+%0d",
                     TURBO_END + PENDING_DELAY, TURBO_END));
    end

    // A again, on x
    rule_checked = "";
    wait_output_done(4000);
    send_sector(case_first);
    idle_samples(1);
    wait_output_done(4000);
    expect_quiet_output(300);
    expect_clean_status("after the commits");
  endtask

  // RESET RUNS
  // The reset hits one commit at a given offset (clk cycles, or s_axi_aclk
  // cycles for the AXI reset alone) after the write is taken. The offsets run
  // over the whole transfer, as measured by the first commit of the run.
  typedef enum int {RESET_CORE, RESET_AXI, RESET_BOTH} reset_kind_t;

  task automatic commit_hit_by_reset(input logic [47:0] taps, input reset_kind_t kind, input int offset, input logic [31:0] pattern = '0);
    wait_commit_idle();
    stage_targets(taps);
    fork
      axi_write_try(REG_TARGET_COMMIT, 32'd1);
      begin
        @(axi_write_taken);
        case (kind)
          RESET_CORE: begin
            repeat (offset) @(posedge clk);
            pulse_core_reset(CORE_RESET_CYCLES);
          end
          RESET_AXI: begin
            repeat (offset) @(posedge s_axi_aclk);
            pulse_axi_reset(AXI_RESET_CYCLES);
          end
          default: begin
            repeat (offset) @(posedge clk);
            pulse_both_resets(pattern);
          end
        endcase
      end
    join
  endtask

  task automatic decode_with_new_commit(input int sector);
    commit_targets(sector_taps[sector]);
    send_sector(sector);
    idle_samples(1);
    wait_output_done(4000);
  endtask

  // Core reset in mid-traffic: the second sector is more than 300 pairs in
  // and a beat of the first is on offer. CORE_RESET is read while rst_n is
  // low, and a commit is refused. After the release a read starts on the
  // first s_axi_aclk edge and a sector on the first clk edge that takes a
  // pair. Its targets are the zeros of a reset set, so only its framing is
  // checked.
  task automatic core_reset_in_traffic(input reset_kind_t kind);
    logic [31:0] status;
    int first_sof;

    first_sof = sectors_started;
    fork
      begin
        send_sector(case_first);
        send_sector(case_first + 1);
        idle_samples(1);
      end
      begin
        wait_sector_start(first_sof + 2, 300);
        do @(posedge clk); while (hd_valid !== 1'b1 || hd_ready !== 1'b0);
        if (kind == RESET_CORE) begin
          core_pin_low();
          repeat (8) @(posedge s_axi_aclk);
          axi_expect(REG_STATUS, CORE_RESET_BIT, CORE_RESET_BIT, "CORE_RESET while rst_n is low");
          axi_write(REG_TARGET_COMMIT, 32'd1, SLVERR);
          @(posedge clk);
          core_pin_high();
        end else begin
          pulse_both_resets(32'h0102_0304);
        end
      end
    join
    fork
      begin
        if (kind == RESET_CORE) axi_read(REG_STATUS, status);
      end
      begin
        data_checked = 1'b0;
        wait_first_sof_edge();
        send_sector(case_first);
        idle_samples(1);
        data_checked = 1'b1;
      end
    join
    wait_output_done(4000);
  endtask

  localparam int OFFSET_MARGIN = 8;

  task automatic run_reset_core();
    logic [31:0] sectors_done;
    int offsets;

    load_case("targets2", case_first, case_count);
    watchdog_cycles = 400000;
    start_run();
    commit_targets(sector_taps[case_first]);
    offsets = int'(commit_cycles) + OFFSET_MARGIN;
    $display("commit transfer %0d clk cycles, core reset at offsets 0 to %0d", commit_cycles, offsets - 1);
    ready_mode = READY_RANDOM;

    core_reset_in_traffic(RESET_CORE);
    decode_with_new_commit(case_first);
    axi_read(REG_SECTOR_COUNT, sectors_done);

    for (int k = 0; k < offsets; k++) begin
      commit_hit_by_reset(sector_taps[case_first + k % 2], RESET_CORE, k);
      axi_expect(REG_IRQ_ENABLE, '1, '0, "first read after the core reset");
      decode_with_new_commit(case_first + k % 2);
    end
    expect_quiet_output(300);
    axi_expect(REG_SECTOR_COUNT, 32'hFFFF, sectors_done + offsets, "sectors completed across core resets");
    expect_clean_status("after the core resets");
  endtask

  task automatic run_reset_both();
    int offsets;

    load_case("targets2", case_first, case_count);
    watchdog_cycles = 400000;
    start_run();
    commit_targets(sector_taps[case_first]);
    offsets = int'(commit_cycles) + OFFSET_MARGIN;
    $display("commit transfer %0d clk cycles, both resets at offsets 0 to %0d", commit_cycles, offsets - 1);
    ready_mode = READY_RANDOM;

    core_reset_in_traffic(RESET_BOTH);
    decode_with_new_commit(case_first);

    for (int k = 0; k < offsets; k++) begin
      commit_hit_by_reset(sector_taps[case_first + k % 2], RESET_BOTH, k, 32'h1122_3344 + k);
      decode_with_new_commit(case_first + k % 2);
    end
    expect_quiet_output(300);
    expect_clean_status("after both resets");
  endtask

  // The core runs on through every AXI reset. Each sector follows the last
  // as soon as its set is committed, and every one is checked.
  localparam int MAX_AXI_OFFSETS = 40;

  bit commit_ready [MAX_AXI_OFFSETS + 2];

  task automatic run_reset_axi();
    logic [31:0] data;
    int first_sof;
    int offsets;

    load_case("targets2", case_first, case_count);
    watchdog_cycles = 400000;
    start_run();
    commit_targets(sector_taps[case_first]);
    offsets = int'(commit_cycles + 1) / 2 + OFFSET_MARGIN / 2;
    if (offsets > MAX_AXI_OFFSETS) fail($sformatf("commit transfer of %0d clk cycles is longer than the bench allows", commit_cycles));
    $display("commit transfer %0d clk cycles, AXI reset at offsets 0 to %0d", commit_cycles, offsets - 1);
    axi_write(REG_IRQ_ENABLE, OVERRUN_BIT | DISCARD_BIT);
    ready_mode = READY_RANDOM;
    foreach (commit_ready[i]) commit_ready[i] = 1'b0;
    first_sof = sectors_started;
    fork
      begin
        for (int j = 0; j <= offsets; j++) begin
          while (j > 0 && !commit_ready[j]) idle_samples(1);
          send_sector(case_first + j % 2);
        end
        idle_samples(1);
      end
      begin
        // a status read cut by the reset
        wait_sector_start(first_sof + 1, 300);
        fork
          axi_read_try(REG_STATUS, data);
          begin
            @(posedge s_axi_aclk);
            pulse_axi_reset(AXI_RESET_CYCLES);
          end
        join
        if (axi_read_done) fail("read completed across the AXI reset");
        first_access_after_axi_reset(32'h2A15_0C33);

        // The set of sector j + 1 is committed once sector j leaves the
        // idle set free.
        for (int k = 0; k < offsets; k++) begin
          wait_sector_start(first_sof + k + 1, 1100);
          commit_hit_by_reset(sector_taps[case_first + (k + 1) % 2], RESET_AXI, k);
          first_access_after_axi_reset(32'h0A0B_0C0D + k);
          commit_targets(sector_taps[case_first + (k + 1) % 2]);
          commit_ready[k + 1] = 1'b1;
        end
      end
    join
    wait_output_done(8000);
    expect_quiet_output(300);
    expect_clean_status("after the AXI resets");
  endtask

  // MAIN
  // +test takes one run or a comma-separated list, and BENCH PASS follows the
  // last run. Each run of a list starts as it would on its own: on the clock
  // phase of time 0, with the bench cleared and cycle at 0, and start_run
  // pulses both resets. A list ends with the clk cycles of all its runs.
  string test_names [$];
  longint list_cycles;

  function automatic void split_test_list();
    int start;

    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic void clear_bench();
    clear_failure();
    clear_vectors();
    clear_expected();
    clear_sample_driver();
    clear_slot_follower();
    clear_readies();
    clear_output_checks();
    clear_reset_checks();
    clear_channel_checks();
    clear_axi_master();
    clear_targets();
    clear_runs();
    commit_written = 0;
    foreach (commit_ready[i]) commit_ready[i] = 1'b0;
  endfunction

  // Both clocks have the phase of time 0 again after a whole number of both
  // periods. s_axi_aclk is then high, not low, up to its first falling edge,
  // which nothing samples.
  function automatic longint clock_round_ps();
    longint a;
    longint b;
    longint rest;

    a = 2 * clk_half_ps;
    b = 2 * axi_half_ps;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return 2 * clk_half_ps / a * 2 * axi_half_ps;
  endfunction

  task automatic wait_clock_round();
    longint now_ps;
    longint round_ps;

    watchdog_cycles = 32'h7FFF_FFFF;  // off until the next run sets it
    now_ps = longint'($realtime / 1ps);
    round_ps = clock_round_ps();
    #(((now_ps / round_ps + 1) * round_ps - now_ps) * 1ps);
  endtask

  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    smp_r0 = '0;
    smp_r1 = '0;
    list_cycles = 0;
    #0;
    split_test_list();
    foreach (test_names[t]) begin
      if (t > 0) begin
        wait_clock_round();
        list_cycles += cycle;
        cycle = 0;
      end
      clear_bench();
      test_name = test_names[t];
      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "workload": run_workload();
        "backpressure": run_backpressure();
        "gaps": run_gaps();
        "idle": run_idle();
        "saturate": run_saturate();
        "cut": run_cut();
        "overrun": run_overrun();
        "targets": run_targets();
        "reset_core": run_reset_core();
        "reset_axi": run_reset_axi();
        "reset_both": run_reset_both();
        "drains": run_drains();
        "stall": run_stall();
        "stall_short": run_stall_short();
        "stall_sixteen": run_stall_sixteen();
        "stall_ring": run_stall_ring();
        "stall_drop": run_stall_drop();
        "stall_mixed": run_stall_mixed();
        "flush_edge": run_flush_edge();
        "commit_busy": run_commit_busy();
        default: fail({"unknown test '", test_name, "'"});
      endcase
      finish_run();
    end
    if (test_names.size() > 1) $display("FIGURE cycles %0d", list_cycles + cycle);
    $display("BENCH PASS");
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #1ns;
    wait (cycle >= longint'(watchdog_cycles));
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
  end

endmodule
