// APP register file that forwards recent column blocks to the layers and drains them to the banks.
module app_regfile
  import lawu_jdd_pkg::*;
#(
  parameter int APP_RF_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // W0 lane write-back
  input  logic               w0_valid,
  input  logic [6:0]         w0_tag,           // ring slot [6:4], CB [3:0]
  input  logic [CB_BITS-1:0] w0_data,
  input  logic               w0_clean,         // written to its bank in the same cycle

  // W1 merge result
  input  logic               w1_valid,
  input  logic [6:0]         w1_tag,
  input  logic [CB_BITS-1:0] w1_data,
  input  logic               w1_clean,

  // R0 layer operand
  input  logic [6:0]         r0_tag,
  output logic               r0_hit,
  output logic [CB_BITS-1:0] r0_data,

  // R2 snapshot and merge operand
  input  logic [6:0]         r2_tag,
  output logic               r2_hit,
  output logic               r2_dirty,
  output logic [CB_BITS-1:0] r2_data,

  // R1 drain
  input  logic [3:0]         bank_free,        // bank ports left after this cycle's write-throughs
  output logic               r1_valid,
  output logic [6:0]         r1_tag,
  input  logic               r1_accept,

  // R2 drain while R2 is idle
  input  logic               r2_drain_enable,
  output logic               r2_drain_valid,
  output logic [6:0]         r2_drain_tag,
  input  logic               r2_drain_accept,

  // drains of R1 and R2 by bank
  output logic [3:0]         drain_bank,
  output logic [3:0][6:0]    drain_tag,
  output logic [3:0][CB_BITS-1:0] drain_data,

  // ring slot reuse
  input  logic               invalidate_valid,
  input  logic [2:0]         invalidate_ring,

  output logic [3:0]         occupancy,
  output logic [3:0]         dirty_count
);

  localparam int ENTRIES = APP_RF_DEPTH;

  if (APP_RF_DEPTH < 6 || APP_RF_DEPTH > 12) begin : g_depth_check
    initial assert (0) else $fatal(1, "app_regfile: APP_RF_DEPTH %0d is outside 6 to 12", APP_RF_DEPTH);
  end

  // ENTRIES
  wire  [CB_BITS-1:0] data [ENTRIES];
  wire  [6:0]         tag [ENTRIES];
  wire  [3:0]         bank [ENTRIES];   // one-hot bank of the tag
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] dirty;

  // older[i][j] is 1 when entry i was written before entry j. One flop per
  // pair holds it, in WRITE ORDER below.
  wire  [ENTRIES-1:0] older [ENTRIES];

  // TAG MATCH
  logic [ENTRIES-1:0] match_w0;
  logic [ENTRIES-1:0] match_w1;
  logic [ENTRIES-1:0] match_r0;
  logic [ENTRIES-1:0] match_r2;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match_w0[e] = valid[e] && (tag[e] == w0_tag);
      match_w1[e] = valid[e] && (tag[e] == w1_tag);
      match_r0[e] = valid[e] && (tag[e] == r0_tag);
      match_r2[e] = valid[e] && (tag[e] == r2_tag);
    end
  end

  // REPLACEMENT ORDER
  // Invalid entries come first, then clean entries from the oldest write. The
  // first and second choices are ranked side by side rather than one after
  // the other, to keep the allocation short.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] precedes [ENTRIES];
  logic [ENTRIES-1:0] ahead [ENTRIES];
  logic [ENTRIES-1:0] first_choice;
  logic [ENTRIES-1:0] second_choice;

  assign free = ~valid | ~dirty;

  function automatic logic exactly_one(input logic [ENTRIES-1:0] bits);
    logic seen;
    logic again;
    seen = 1'b0;
    again = 1'b0;
    for (int b = 0; b < ENTRIES; b++) begin
      again = again | (seen & bits[b]);
      seen = seen | bits[b];
    end
    return seen & !again;
  endfunction

  function automatic logic single(input logic [3:0] bits);
    return (bits != 4'd0) && ((bits & (bits - 4'd1)) == 4'd0);
  endfunction

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        precedes[i][j] = (valid[i] != valid[j]) ? !valid[i] : older[i][j];
      end
    end

    // ahead[e][j]: free entry j goes before free entry e
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        ahead[e][j] = (j != e) && free[j] && precedes[j][e];
      end
      first_choice[e] = free[e] && (ahead[e] == '0);
      second_choice[e] = free[e] && exactly_one(ahead[e]);
    end
  end

  // WRITE PORTS
  logic               w0_miss;
  logic               w1_miss;
  logic               w0_takes_second;
  logic               w1_takes_second;
  logic [ENTRIES-1:0] allocate_w0;
  logic [ENTRIES-1:0] allocate_w1;
  logic [ENTRIES-1:0] write_w0;
  logic [ENTRIES-1:0] write_w1;
  logic [ENTRIES-1:0] written;

  assign w0_miss = w0_valid && !(|match_w0);
  assign w1_miss = w1_valid && !(|match_w1);

  // A miss on one port gives way to the other port's hit or earlier claim.
  assign w0_takes_second = w1_valid && |(match_w1 & first_choice);
  assign w1_takes_second = w0_miss || (w0_valid && |(match_w0 & first_choice));

  assign allocate_w0 = w0_miss ? (w0_takes_second ? second_choice : first_choice) : '0;
  assign allocate_w1 = w1_miss ? (w1_takes_second ? second_choice : first_choice) : '0;

  assign write_w0 = w0_valid ? (match_w0 | allocate_w0) : '0;
  assign write_w1 = w1_valid ? (match_w1 | allocate_w1) : '0;
  assign written = write_w0 | write_w1;

  // DRAIN SELECTION
  // R1 takes the oldest of the oldest dirty entries of each free bank, and R2
  // the next oldest of them, which lies in another bank. The oldest dirty
  // entry of each bank and the age order of these four candidates come from
  // flops alone, so bank_free only enters the last few gates before the bank
  // write data.
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] same_bank [ENTRIES];
  logic [ENTRIES-1:0] drain_candidate;
  logic [ENTRIES-1:0] bank_oldest;
  logic [ENTRIES-1:0] bank_ahead [ENTRIES];
  logic [ENTRIES-1:0] r1_select;
  logic [ENTRIES-1:0] r2_drain_select;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e] = valid[e] && dirty[e];
      for (int j = 0; j < ENTRIES; j++) begin
        same_bank[e][j] = |(bank[e] & bank[j]);
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      drain_candidate[e] = waiting[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && waiting[j] && same_bank[e][j] && older[j][e]) begin
          drain_candidate[e] = 1'b0;
        end
      end
      bank_oldest[e] = drain_candidate[e] && |(bank[e] & bank_free);
    end

    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        bank_ahead[e][j] = (j != e) && bank_oldest[j] && older[j][e];
      end
      r1_select[e] = bank_oldest[e] && (bank_ahead[e] == '0);
      r2_drain_select[e] = r2_drain_enable && bank_oldest[e] && exactly_one(bank_ahead[e]);
    end
  end

  assign r1_valid = |r1_select;
  assign r2_drain_valid = |r2_drain_select;

  // DRAINS BY BANK
  logic [3:0][ENTRIES-1:0] bank_candidate;
  logic [3:0]              candidate_valid;
  logic [3:0][3:0]         candidate_older;     // [b][c]: the candidate of bank b is older than that of c
  logic [3:0][3:0]         candidate_ahead;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank_candidate[b][e] = drain_candidate[e] && bank[e][b];
      end
      candidate_valid[b] = |bank_candidate[b];
    end

    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        candidate_older[b][c] = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          for (int j = 0; j < ENTRIES; j++) begin
            if (bank_candidate[b][e] && bank_candidate[c][j] && older[e][j]) begin
              candidate_older[b][c] = 1'b1;
            end
          end
        end
      end
    end

    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        candidate_ahead[b][c] = (c != b) && bank_free[c] && candidate_valid[c] && candidate_older[c][b];
      end
      drain_bank[b] = bank_free[b] && candidate_valid[b]
                      && ((candidate_ahead[b] == 4'd0) || (r2_drain_enable && single(candidate_ahead[b])));
    end
  end

  always_comb begin
    drain_tag = '0;
    drain_data = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        drain_tag[b] = drain_tag[b] | (bank_candidate[b][e] ? tag[e] : '0);
        drain_data[b] = drain_data[b] | (bank_candidate[b][e] ? data[e] : '0);
      end
    end
  end

  // READ PORTS
  // R2 serves lookups only. Its drains write from the bank candidates above.
  always_comb begin
    r0_data = '0;
    r2_data = '0;
    r1_tag = '0;
    r2_drain_tag = '0;
    r2_dirty = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      r0_data = r0_data | (match_r0[e] ? data[e] : '0);
      r2_data = r2_data | (match_r2[e] ? data[e] : '0);
      r1_tag = r1_tag | (r1_select[e] ? tag[e] : '0);
      r2_drain_tag = r2_drain_tag | (r2_drain_select[e] ? tag[e] : '0);
      r2_dirty = r2_dirty | (match_r2[e] && dirty[e]);
    end
  end

  assign r0_hit = |match_r0;
  assign r2_hit = |match_r2;

  // ENTRY STORAGE
  // The data source is chosen by its own gate per entry, so that the wide
  // multiplexer load stays off the clock-gate enable.
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] take_w1;

  assign take_w1 = w1_valid ? ~write_w0 : '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     (written[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    logic [CB_BITS-1:0] entry_data;
    logic [6:0]         entry_tag;
    logic [3:0]         entry_bank;

    always_ff @(posedge entry_clk[e]) begin
      entry_data <= take_w1[e] ? w1_data : w0_data;
      entry_tag <= take_w1[e] ? w1_tag : w0_tag;
      entry_bank <= 4'b0001 << (take_w1[e] ? w1_tag[1:0] : w0_tag[1:0]);
    end

    assign data[e] = entry_data;
    assign tag[e] = entry_tag;
    assign bank[e] = entry_bank;
  end

  // ENTRY STATE
  // A write in the same cycle wins over an invalidate or a drain.
  logic [ENTRIES-1:0] invalidate_hit;
  logic [ENTRIES-1:0] drained;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      invalidate_hit[e] = invalidate_valid && valid[e] && (tag[e][6:4] == invalidate_ring);
      drained[e] = (r1_accept && r1_select[e]) || (r2_drain_accept && r2_drain_select[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      dirty <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_w1[e]) begin
          valid[e] <= 1'b1;
          dirty[e] <= !w1_clean;
        end else if (write_w0[e]) begin
          valid[e] <= 1'b1;
          dirty[e] <= !w0_clean;
        end else if (invalidate_hit[e]) begin
          valid[e] <= 1'b0;
          dirty[e] <= 1'b0;
        end else if (drained[e]) begin
          dirty[e] <= 1'b0;
        end
      end
    end
  end

  // WRITE ORDER
  // Two writes in one cycle leave the W1 entry as the younger one.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (rst) begin
          first_older <= 1'b1;
        end else if (written[i] && written[j]) begin
          first_older <= write_w1[j];
        end else if (written[i]) begin
          first_older <= 1'b0;
        end else if (written[j]) begin
          first_older <= 1'b1;
        end
      end

      assign older[i][j] = first_older;
      assign older[j][i] = !first_older;
    end

    assign older[i][i] = 1'b0;
  end

  // COUNTS
  always_comb begin
    occupancy = '0;
    dirty_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      occupancy = occupancy + 4'(valid[e]);
      dirty_count = dirty_count + 4'(dirty[e]);
    end
  end

  // ASSERTIONS
  // Checks stay off until rst is known, because the reset synchronizer holds X
  // until its first edges.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    w0_miss |-> |allocate_w0)
    else $error("app_regfile: overflow on W0, tag %h", w0_tag);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    w1_miss |-> |allocate_w1)
    else $error("app_regfile: overflow on W1, tag %h", w1_tag);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    invalidate_valid |-> !(|(invalidate_hit & dirty)))
    else $error("app_regfile: ring slot %0d invalidated with a dirty entry", invalidate_ring);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(w0_valid && w1_valid && (w0_tag == w1_tag)))
    else $error("app_regfile: W0 and W1 write tag %h in the same cycle", w0_tag);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(match_w0) && $onehot0(match_w1) && $onehot0(match_r0) && $onehot0(match_r2))
    else $error("app_regfile: two entries hold the same tag");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    r1_accept |-> r1_valid)
    else $error("app_regfile: R1 drain accepted with nothing to drain");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    r2_drain_accept |-> r2_drain_valid)
    else $error("app_regfile: R2 drain accepted with nothing to drain");

endmodule
