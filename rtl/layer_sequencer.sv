// Layer read sequence of the sweep, operand delivery and write-back tags.
module layer_sequencer (
  input  logic                   clk,
  input  logic                   rst,

  // SLOT
  input  logic                   advance,
  input  logic [2:0]             slot_number,
  input  logic [6:0]             age_valid,         // P in bit 0
  input  logic [6:0]             age_link,

  // READ STAGE
  output logic                   read_active,
  output logic [3:0]             read_layer,
  output logic [4:0]             read_edge,
  output logic                   read_layer_valid,  // the layer's position is in the window
  output logic [6:0]             read_tag,
  output logic                   bank_read_valid,   // a bank read is issued for the edge
  output logic                   next_read_valid,   // a bank read is issued in the next cycle
  output logic [1:0]             next_read_bank,

  // OPERAND
  input  logic [3:0][223:0]      bank_read_data,
  output logic [6:0]             r0_tag,
  input  logic                   r0_hit,
  input  logic [223:0]           r0_data,
  output logic                   operand_valid,
  output logic [223:0]           operand_data,
  output logic [4:0]             operand_edge,
  output logic [4:0]             operand_shift,
  output logic                   operand_absent,
  output logic                   operand_first_run,

  // WRITE-BACK
  output logic                   writeback_expected,
  output logic [6:0]             writeback_tag,
  output logic [4:0]             writeback_edge,
  output logic                   writeback_next_expected,
  output logic [1:0]             writeback_next_bank,
  output logic [30:0][7:0]       in_flight            // {expected, tag} of the last 31 reads
);

  import lawu_jdd_pkg::*;

  localparam logic [4:0] LAST_EDGE = 5'(EDGES - 1);
  localparam logic [3:0] LAST_LAYER = 4'(LAYERS - 1);

  // BASE MATRIX
  // Edge numbers stop at 23, so the tables are read through these to keep
  // the other eight codes defined.
  function automatic logic [3:0] edge_cb(input logic kind, input logic [4:0] edge_number);
    logic [3:0] value;
    value = 4'd0;
    for (int i = 0; i < EDGES; i++) begin
      if (edge_number == 5'(i)) begin
        value = kind ? EDGE_CB_B[i] : EDGE_CB_A[i];
      end
    end
    return value;
  endfunction

  function automatic logic edge_next_position(input logic kind, input logic [4:0] edge_number);
    logic value;
    value = 1'b0;
    for (int i = 0; i < EDGES; i++) begin
      if (edge_number == 5'(i)) begin
        value = kind ? EDGE_NEXT_B[i] : EDGE_NEXT_A[i];
      end
    end
    return value;
  endfunction

  function automatic logic [4:0] edge_shift(input logic kind, input logic [4:0] edge_number);
    logic [4:0] value;
    value = 5'd0;
    for (int i = 0; i < EDGES; i++) begin
      if (edge_number == 5'(i)) begin
        value = kind ? EDGE_SHIFT_B[i] : EDGE_SHIFT_A[i];
      end
    end
    return value;
  endfunction

  // Reads of the last 31 cycles, whose write-backs are still to come
  logic [30:0]      delay_expected;
  logic [30:0][6:0] delay_tag;
  logic [30:0][4:0] delay_edge;

  // NEXT READ
  logic       active_next;
  logic [3:0] layer_next;
  logic [4:0] edge_next;

  always_comb begin
    active_next = read_active;
    layer_next = read_layer;
    edge_next = read_edge;
    if (advance) begin
      active_next = 1'b1;
      layer_next = 4'd0;
      edge_next = 5'd0;
    end else if (read_active) begin
      if (read_edge == LAST_EDGE) begin
        edge_next = 5'd0;
        if (read_layer == LAST_LAYER) begin
          active_next = 1'b0;
        end else begin
          layer_next = read_layer + 4'd1;
        end
      end else begin
        edge_next = read_edge + 5'd1;
      end
    end
  end

  // Layer l works on the entry of age 6 - l/2. The ages move with advance,
  // so the first read of a slot looks its entry up one age younger.
  logic [2:0] slot_next;
  logic [2:0] age_next;
  logic [2:0] ring_q_next;
  logic       kind_next;
  logic [3:0] cb_next;
  logic       next_position;
  logic [4:0] shift_next;

  assign slot_next = advance ? slot_number + 3'd1 : slot_number;
  assign age_next = 3'd6 - layer_next[3:1];
  assign ring_q_next = slot_next - age_next;
  assign kind_next = layer_next[0];

  logic [2:0] lookup_age;
  logic [7:0] valid_by_age;
  logic [7:0] link_by_age;
  logic       layer_valid_next;
  logic       link_next;

  assign lookup_age = advance ? age_next - 3'd1 : age_next;
  assign valid_by_age = {1'b0, age_valid};
  assign link_by_age = {1'b0, age_link};
  assign layer_valid_next = valid_by_age[lookup_age];
  assign link_next = link_by_age[lookup_age];

  assign cb_next = edge_cb(kind_next, edge_next);
  assign next_position = edge_next_position(kind_next, edge_next);
  assign shift_next = edge_shift(kind_next, edge_next);

  logic read_absent;
  logic read_first_run;
  logic [4:0] read_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_layer <= 4'd0;
      read_edge <= 5'd0;
      read_layer_valid <= 1'b0;
      read_absent <= 1'b0;
    end else begin
      read_active <= active_next;
      read_layer <= layer_next;
      read_edge <= edge_next;
      read_layer_valid <= active_next && layer_valid_next;
      read_absent <= next_position && !link_next;
    end
  end

  // A CB written back in one cycle and read in the next is the register
  // file's youngest entry then, so the bank is not read for it. The base
  // matrix puts 16 of the 24 reads of a layer right behind their write-back.
  // The match is found a cycle early, for the read after the next one, which
  // is never the first read of a slot that starts in between.
  logic [6:0] tag_next;
  logic       active_after;
  logic [3:0] layer_after;
  logic [4:0] edge_after;
  logic [2:0] age_after;
  logic [3:0] cb_after;
  logic       next_after;
  logic [6:0] tag_after;
  logic       forwarded_after;
  logic       forwarded_held;
  logic       forwarded_next;
  logic       read_forwarded;

  assign tag_next = {ring_q_next + 3'(next_position), cb_next};

  always_comb begin
    active_after = active_next;
    layer_after = layer_next;
    edge_after = edge_next + 5'd1;
    if (edge_next == LAST_EDGE) begin
      edge_after = 5'd0;
      if (layer_next == LAST_LAYER) begin
        active_after = 1'b0;
      end else begin
        layer_after = layer_next + 4'd1;
      end
    end
  end

  assign age_after = 3'd6 - layer_after[3:1];

  assign cb_after = edge_cb(layer_after[0], edge_after);
  assign next_after = edge_next_position(layer_after[0], edge_after);

  assign tag_after = {slot_next - age_after + 3'(next_after), cb_after};
  assign forwarded_after = active_after && delay_expected[29] && (delay_tag[29] == tag_after);

  always_ff @(posedge clk) begin
    if (rst) begin
      forwarded_held <= 1'b0;
    end else begin
      forwarded_held <= forwarded_after;
    end
  end

  assign forwarded_next = forwarded_held && !advance;

  always_ff @(posedge clk) begin
    read_tag <= tag_next;
    read_forwarded <= forwarded_next;
    read_shift <= shift_next;
    read_first_run <= age_next == 3'd2;
  end

  assign bank_read_valid = read_layer_valid && !read_absent;
  assign next_read_valid = active_next && layer_valid_next && !(next_position && !link_next) && !forwarded_next;
  assign next_read_bank = cb_next[1:0];

  // OPERAND PIPELINE
  // The register file is looked up a cycle after the bank read. A write to
  // the same CB in the read cycle would be a read of a CB in flight, so both
  // lookups see the same value.
  logic       stage_valid;
  logic       stage_absent;
  logic       stage_first_run;
  logic [4:0] stage_edge;
  logic [4:0] stage_shift;
  logic [6:0] stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      stage_valid <= read_layer_valid;
      operand_valid <= stage_valid;
    end
  end

  logic stage_forwarded;

  always_ff @(posedge clk) begin
    stage_forwarded <= read_forwarded && bank_read_valid;
    stage_absent <= read_absent;
    stage_first_run <= read_first_run;
    stage_edge <= read_edge;
    stage_shift <= read_shift;
    stage_tag <= read_tag;
    operand_absent <= stage_absent;
    operand_first_run <= stage_first_run;
    operand_edge <= stage_edge;
    operand_shift <= stage_shift;
    operand_data <= r0_hit ? r0_data : bank_read_data[stage_tag[1:0]];
  end

  assign r0_tag = stage_tag;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stage_valid && stage_forwarded && !r0_hit))
        else $error("layer_sequencer: CB %02h written back just before its read has left the register file", stage_tag);
    end
  end

  // WRITE-BACK TAGS
  // Edge k read in cycle t is written back in cycle t + 31.

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_expected <= '0;
    end else begin
      delay_expected <= {delay_expected[29:0], bank_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_tag <= {delay_tag[29:0], read_tag};
    delay_edge <= {delay_edge[29:0], read_edge};
  end

  assign writeback_expected = delay_expected[30];
  assign writeback_tag = delay_tag[30];
  assign writeback_edge = delay_edge[30];
  assign writeback_next_expected = delay_expected[29];
  assign writeback_next_bank = delay_tag[29][1:0];

  always_comb begin
    for (int stage = 0; stage < 31; stage++) begin
      in_flight[stage] = {delay_expected[stage], delay_tag[stage]};
    end
  end

endmodule
