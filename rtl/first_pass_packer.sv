// Packs first-pass channel LLRs into APP words and extrinsic-memory words.
module first_pass_packer (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // SLOT
  input  logic          slot_start,
  input  logic [2:0]    slot_number,
  input  logic [7:0]    cycle,
  input  logic [7:0]    entry_valid,
  input  logic          first_run_valid,

  // DETECTOR
  input  logic          llr_valid,
  input  logic [2:0]    llr_ring,
  input  logic [7:0]    llr_step,
  input  logic [11:0]   llr_data,

  // APP WRITE, GRANTED FOR THE NEXT CYCLE
  output logic          bank_request,
  output logic [6:0]    bank_tag,
  input  logic          bank_grant,
  output logic [223:0]  bank_data,

  // EXTRINSIC WRITE
  output logic          ext_request,
  output logic [7:0]    ext_address,
  output logic [127:0]  ext_data,
  input  logic          ext_grant,

  // RING SLOT TAKEN OVER
  output logic          invalidate_valid,
  output logic [2:0]    invalidate_ring
);

  // BUFFERS
  // CBs alternate between two buffers, so one fills while the other is written.
  logic [1:0][31:0][5:0] value;
  logic [1:0][15:0]      arrived;
  logic [1:0][2:0]       buffer_ring;
  logic [1:0][3:0]       buffer_cb;
  logic [1:0]            bank_pending;
  logic [1:0][1:0]       ext_pending;
  logic                  fill;

  assign fill = llr_step[4];

  always_ff @(posedge clk) begin
    if (llr_valid) begin
      buffer_ring[fill] <= llr_ring;
      buffer_cb[fill] <= llr_step[7:4];
    end
  end

  // Each step writes one pair of values, which has its own gate.
  for (genvar b = 0; b < 2; b++) begin : g_value
    for (genvar s = 0; s < 16; s++) begin : g_step
      logic            step_clk;
      logic [1:0][5:0] pair;

      clock_gate u_step_gate (
        .clk        (clk),
        .enable     (llr_valid && fill == 1'(b) && llr_step[3:0] == 4'(s)),
        .test_enable(scan_en),
        .gated_clk  (step_clk)
      );

      always_ff @(posedge step_clk) begin
        pair <= llr_data;
      end

      assign value[b][2*s +: 2] = pair;
    end
  end

  // WRITE SELECTION
  logic bank_buffer;
  logic ext_buffer;
  logic ext_half;

  assign bank_buffer = !bank_pending[0];
  assign bank_request = |bank_pending;
  assign bank_tag = {buffer_ring[bank_buffer], buffer_cb[bank_buffer]};

  // The granted buffer is written in the next cycle. A buffer is refilled
  // only after that, so its values still hold then.
  logic       access;
  logic       access_buffer;
  logic [2:0] access_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= bank_grant;
    end
  end

  always_ff @(posedge clk) begin
    access_buffer <= bank_buffer;
    access_ring <= bank_tag[6:4];
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      bank_data[7*i +: 7] = {value[access_buffer][i][5], value[access_buffer][i]};
    end
  end

  assign ext_buffer = !(|ext_pending[0]);
  assign ext_half = !ext_pending[ext_buffer][0];
  assign ext_request = |ext_pending[ext_buffer];
  assign ext_address = {buffer_ring[ext_buffer], buffer_cb[ext_buffer], ext_half};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ext_data[8*i +: 8] = {{2{value[ext_buffer][16*ext_half + i][5]}}, value[ext_buffer][16*ext_half + i]};
    end
  end

  // BUFFER STATE
  logic [1:0]       complete;
  logic [1:0]       bank_done;
  logic [1:0][1:0]  ext_done;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      complete[b] = llr_valid && (fill == 1'(b)) && ((arrived[b] | (16'd1 << llr_step[3:0])) == 16'hffff);
      bank_done[b] = bank_grant && (bank_buffer == 1'(b));
      ext_done[b] = (ext_grant && (ext_buffer == 1'(b))) ? (ext_half ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= '0;
      bank_pending <= 2'b00;
      ext_pending <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (complete[b]) begin
          arrived[b] <= 16'd0;
          bank_pending[b] <= 1'b1;
          ext_pending[b] <= 2'b11;
        end else begin
          if (llr_valid && (fill == 1'(b))) begin
            arrived[b] <= arrived[b] | (16'd1 << llr_step[3:0]);
          end
          if (bank_done[b]) begin
            bank_pending[b] <= 1'b0;
          end
          ext_pending[b] <= ext_pending[b] & ~ext_done[b];
        end
      end
    end
  end

  // TAKE-OVER OF A RING SLOT
  // The first APP write of a new position clears the register file's copies
  // of the entry that held the ring slot before, and tells the output stage.
  logic       armed;
  logic [2:0] armed_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (slot_start && first_run_valid) begin
      armed <= 1'b1;
    end else if (invalidate_valid) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      armed_ring <= slot_number;
    end
  end

  assign invalidate_valid = armed && access && (access_ring == armed_ring);
  assign invalidate_ring = armed_ring;

  // PROGRESS
  logic [7:0][4:0] written;
  logic [2:0]      ring_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (access) begin
        written[access_ring] <= written[access_ring] + 5'd1;
      end
      if (slot_start) begin
        written[slot_number] <= 5'd0;
      end
    end
  end

  assign ring_before = slot_number - 3'd1;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(llr_valid && (bank_pending[fill] || (ext_pending[fill] != 2'b00))))
        else $error("first_pass_packer: LLR of step %0d lands in a buffer still being written", llr_step);
      assert (!(llr_valid && (arrived[fill] != 16'd0) && ((buffer_cb[fill] != llr_step[7:4]) || (buffer_ring[fill] != llr_ring))))
        else $error("first_pass_packer: LLRs of two CBs mixed in one buffer");
      assert (!((cycle == 8'd160) && entry_valid[ring_before] && (written[ring_before] != 5'd16)))
        else $error("first_pass_packer: first-pass writes of P-1 not done by cycle 160");
    end
  end

endmodule
