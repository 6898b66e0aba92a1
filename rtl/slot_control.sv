// Slot timer, window entry descriptors and sector bookkeeping.
module slot_control (
  input  logic        clk,
  input  logic        rst,

  // INGEST EVENTS
  input  logic        position_done,
  input  logic        position_sof,
  input  logic        partial,
  input  logic        pair_taken,
  input  logic        discard,
  output logic [1:0]  arrive_ring,

  // SLOT
  output logic        advance,            // a slot starts in the next cycle
  output logic        slot_start,
  output logic [7:0]  cycle,
  output logic [2:0]  slot_number,

  // ENTRIES BY RING SLOT
  output logic [7:0]  entry_valid,
  output logic [6:0]  age_valid,          // the same by age, P in bit 0
  output logic [6:0]  age_link,           // the entry one age younger is its successor in the sector

  // TARGET SETS
  input  logic        sof_set_select,
  output logic [1:0]  busy_set_mask,

  // DETECTOR RUNS
  output logic        first_run_valid,
  output logic        first_run_first,
  output logic        first_run_tag,
  output logic [2:0]  first_run_ring,
  output logic        first_next_valid,
  output logic        turbo_run_valid,
  output logic        turbo_run_first,
  output logic        turbo_run_tag,
  output logic [2:0]  turbo_run_ring,
  output logic        turbo_next_valid,

  // LEAVING ENTRY
  output logic        leave_valid,
  output logic [2:0]  leave_ring,
  output logic [7:0]  leave_sector,
  output logic [6:0]  leave_index,
  output logic        leave_first,
  output logic        leave_last,
  output logic        sector_done
);

  import lawu_jdd_pkg::*;

  localparam logic [6:0] LAST_INDEX = 7'(POSITIONS - 1);
  localparam logic [7:0] LAST_CYCLE = 8'(SLOT_CYCLES - 1);

  localparam logic [7:0] TURBO_END_CYCLE = 8'd224;

  // The last layer of P-6 writes back its final CB in cycle 78.
  localparam logic [7:0] LEAVE_CYCLE = 8'd79;

  // DESCRIPTORS
  logic [7:0] entry_link;                 // the next ring slot holds the successor in the same sector
  logic [7:0] entry_sector [8];
  logic [6:0] entry_index [8];
  logic [7:0] entry_tag;
  logic [7:0] entry_first;
  logic [7:0] entry_last;

  logic       slot_active;
  logic       sector_open;
  logic [7:0] sector_count;
  logic [6:0] next_index;
  logic       current_tag;

  // SLOT START
  logic       accept;
  logic       flush_start;
  logic       timer_expired;
  logic       window_holds;
  logic [2:0] ring_new;
  logic [6:0] index_new;
  logic [7:0] sector_new;
  logic       tag_new;
  logic       link_new;

  assign accept = position_done && (position_sof || sector_open);
  assign timer_expired = !slot_active || (cycle == LAST_CYCLE);

  assign window_holds = age_valid[5:0] != 6'd0;

  // A flush slot waits while a position is partly received or its first pair
  // is taken, so that position always completes after the flush slot ends.
  assign flush_start = timer_expired && window_holds && !pair_taken && !partial;
  assign advance = accept || flush_start;

  assign ring_new = slot_number + 3'd1;
  assign index_new = position_sof ? 7'd0 : next_index;
  assign sector_new = position_sof ? sector_count + 8'd1 : sector_count;
  assign tag_new = position_sof ? sof_set_select : current_tag;
  assign link_new = accept && !position_sof && entry_valid[slot_number];
  assign arrive_ring = ring_new[1:0];

  // TIMER
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot_start <= 1'b0;
      cycle <= LAST_CYCLE;
      slot_number <= 3'd0;
    end else begin
      slot_start <= advance;
      if (advance) begin
        slot_active <= 1'b1;
        cycle <= 8'd0;
        slot_number <= ring_new;
      end else if (slot_active) begin
        if (cycle == LAST_CYCLE) begin
          slot_active <= 1'b0;
        end else begin
          cycle <= cycle + 8'd1;
        end
      end
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_link <= '0;
      entry_last <= '0;
    end else if (advance) begin
      entry_valid[ring_new] <= accept;
      entry_link[ring_new] <= 1'b0;
      entry_link[slot_number] <= link_new;
      entry_last[ring_new] <= index_new == LAST_INDEX;
      if (!link_new) begin
        entry_last[slot_number] <= 1'b1;
      end
    end
  end

  // The layers look their entries up by age, which moves by one at a slot start.
  always_ff @(posedge clk) begin
    if (rst) begin
      age_valid <= '0;
      age_link <= '0;
    end else if (advance) begin
      age_valid <= {age_valid[5:0], accept};
      age_link <= {age_link[5:1], link_new, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      entry_sector[ring_new] <= sector_new;
      entry_index[ring_new] <= index_new;
      entry_tag[ring_new] <= tag_new;
      entry_first[ring_new] <= index_new == 7'd0;
    end
  end

  // SECTOR
  // A sector ends with position 74, a discarded position or a flush slot,
  // which marks its latest position as the last. Positions that come after
  // that without smp_sof belong to no sector and start no slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_open <= 1'b0;
      sector_count <= 8'hff;
      next_index <= 7'd0;
      current_tag <= 1'b0;
    end else if (accept) begin
      sector_open <= index_new != LAST_INDEX;
      sector_count <= sector_new;
      next_index <= index_new + 7'd1;
      current_tag <= tag_new;
    end else if (discard || flush_start) begin
      sector_open <= 1'b0;
    end
  end

  // Positions still to be detected are P to P-2, and P-3 until its turbo
  // pass ends in cycle 224. Between slots the cycle stays at 255, so a slot
  // that starts late does not hold the tag of P-3.
  always_comb begin
    busy_set_mask = 2'b00;
    if (sector_open) begin
      busy_set_mask[current_tag] = 1'b1;
    end
    for (int age = 0; age < 4; age++) begin
      if (entry_valid[slot_number - 3'(age)] && (age < 3 || cycle <= TURBO_END_CYCLE)) begin
        busy_set_mask[entry_tag[slot_number - 3'(age)]] = 1'b1;
      end
    end
  end

  // DETECTOR RUNS
  logic [2:0] ring_turbo;

  assign ring_turbo = slot_number - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_run_valid <= 1'b0;
      first_next_valid <= 1'b0;
      turbo_run_valid <= 1'b0;
      turbo_next_valid <= 1'b0;
    end else if (advance) begin
      first_run_valid <= accept;
      first_next_valid <= link_new;
      turbo_run_valid <= entry_valid[ring_turbo];
      turbo_next_valid <= entry_link[slot_number - 3'd2];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_run_first <= index_new == 7'd0;
      first_run_tag <= tag_new;
      first_run_ring <= ring_new;
      turbo_run_first <= entry_first[ring_turbo];
      turbo_run_tag <= entry_tag[ring_turbo];
      turbo_run_ring <= ring_turbo;
    end
  end

  // LEAVING ENTRY
  assign leave_ring = slot_number - 3'd6;
  assign leave_valid = slot_active && (cycle == LEAVE_CYCLE) && entry_valid[leave_ring];
  assign leave_sector = entry_sector[leave_ring];
  assign leave_index = entry_index[leave_ring];
  assign leave_first = entry_first[leave_ring];
  assign leave_last = entry_last[leave_ring];
  assign sector_done = leave_valid && leave_last;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!accept || timer_expired)
        else $error("slot_control: a position completed less than 256 cycles after the last slot start");
    end
  end

endmodule
