// Packs the turbo updates u = e2 - e into upper-half APP words.
module turbo_packer (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // SLOT
  input  logic          slot_start,
  input  logic [2:0]    slot_number,
  input  logic [7:0]    cycle,
  input  logic [7:0]    entry_valid,

  // DETECTOR
  input  logic          llr_valid,
  input  logic [2:0]    llr_ring,
  input  logic [7:0]    llr_step,
  input  logic [11:0]   llr_data,

  // CHANNEL LLRS
  output logic          ext_request,
  output logic [7:0]    ext_address,
  input  logic          ext_grant,
  input  logic [127:0]  ext_read_data,

  // UPDATE WRITE, UPPER HALF
  output logic          update_write_request,
  output logic [6:0]    update_write_tag,
  output logic [223:0]  update_write_data,
  input  logic          update_write_grant
);

  // BUFFERS
  logic [1:0][31:0][5:0] value;
  logic [1:0][15:0]      arrived;
  logic [1:0][2:0]       buffer_ring;
  logic [1:0][3:0]       buffer_cb;
  logic [1:0]            full;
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

  // ACTIVE BUFFER
  // One buffer at a time reads its two channel words and forms its update.
  logic       active;
  logic       busy;
  logic [1:0] ext_have;
  logic       ext_in_flight;
  logic       ext_in_flight_half;
  logic       ext_half;
  logic       done;

  assign busy = full[active];
  assign ext_half = ext_have[0];
  assign ext_request = busy && (ext_have != 2'b11) && !ext_in_flight;
  assign ext_address = {buffer_ring[active], buffer_cb[active], ext_half};
  assign update_write_request = busy && (ext_have == 2'b11);
  assign update_write_tag = {buffer_ring[active], buffer_cb[active]};
  assign done = update_write_request && update_write_grant;

  logic [1:0] complete;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      complete[b] = llr_valid && (fill == 1'(b)) && ((arrived[b] | (16'd1 << llr_step[3:0])) == 16'hffff);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= '0;
      full <= 2'b00;
      active <= 1'b0;
      ext_have <= 2'b00;
      ext_in_flight <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (complete[b]) begin
          arrived[b] <= 16'd0;
          full[b] <= 1'b1;
        end else if (llr_valid && (fill == 1'(b))) begin
          arrived[b] <= arrived[b] | (16'd1 << llr_step[3:0]);
        end
      end
      if (done) begin
        full[active] <= 1'b0;
        active <= !active;
        ext_have <= 2'b00;
      end else if (!busy && full[!active]) begin
        active <= !active;
      end
      ext_in_flight <= ext_request && ext_grant;
      if (ext_in_flight) begin
        ext_have <= ext_have | (ext_in_flight_half ? 2'b10 : 2'b01);
      end
    end
  end

  always_ff @(posedge clk) begin
    ext_in_flight_half <= ext_half;
  end

  // UPDATE
  logic [15:0][6:0] update_half;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      update_half[i] = 7'(8'(signed'(value[active][{ext_in_flight_half, 4'(i)}])) - ext_read_data[8*i +: 8]);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_update
    logic             half_clk;
    logic [15:0][6:0] half;

    clock_gate u_update_gate (
      .clk        (clk),
      .enable     (ext_in_flight && ext_in_flight_half == 1'(h)),
      .test_enable(scan_en),
      .gated_clk  (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half <= update_half;
    end

    assign update_write_data[112*h +: 112] = half;
  end

  // PROGRESS
  logic [7:0][4:0] written;
  logic [2:0]      ring_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (done) begin
        written[update_write_tag[6:4]] <= written[update_write_tag[6:4]] + 5'd1;
      end
      if (slot_start) begin
        written[slot_number - 3'd2] <= 5'd0;
      end
    end
  end

  assign ring_before = slot_number - 3'd3;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(llr_valid && full[fill]))
        else $error("turbo_packer: e2 of step %0d lands in a buffer still being written", llr_step);
      assert (!(llr_valid && (arrived[fill] != 16'd0) && ((buffer_cb[fill] != llr_step[7:4]) || (buffer_ring[fill] != llr_ring))))
        else $error("turbo_packer: e2 of two CBs mixed in one buffer");
      assert (!((cycle == 8'd224) && entry_valid[ring_before] && (written[ring_before] != 5'd16)))
        else $error("turbo_packer: turbo update of the last position not done by cycle 256 + 224");
    end
  end

endmodule
