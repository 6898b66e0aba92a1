// Core-clock half of the register crossing, holding the two target sets.
module regs_core (
  input  logic        clk,
  input  logic        reset_n,           // synchronized core reset
  input  logic        scan_en,

  // CROSSING FROM THE AXI CLOCK
  input  logic        axi_reset_n,       // synchronized AXI reset, AXI clock
  input  logic        config_req,
  input  logic [47:0] config_data,
  output logic        config_ack,
  output logic        status_req,
  output logic [22:0] status_data,
  input  logic        status_ack,

  // TARGET SETS
  output logic        sof_set_select,
  input  logic [1:0]  busy_set_mask,
  output logic [47:0] target_taps_0,
  output logic [47:0] target_taps_1,

  // STATUS EVENTS
  input  logic        overrun_event,
  input  logic [14:0] overrun_position,
  input  logic        discard_event,
  input  logic        sector_done
);

  // RESETS
  logic axi_running;
  logic crossing_reset;

  sync_2ff u_axi_reset_sync (
    .clk(clk),
    .d  (axi_reset_n),
    .q  (axi_running)
  );

  assign crossing_reset = !reset_n || !axi_running;

  // CONFIGURATION COPY
  logic config_req_sync;
  logic idle_set;
  logic copy;

  sync_2ff u_config_req_sync (
    .clk(clk),
    .d  (config_req),
    .q  (config_req_sync)
  );

  // A copy goes into the set that a sector start cannot take in the same cycle.
  // Two copies need two full handshakes, so busy_set_mask may rise up to
  // eight cycles after the sector start that took its set.
  assign idle_set = !sof_set_select;
  assign copy = config_req_sync && !config_ack && !crossing_reset && !busy_set_mask[idle_set];

  // The acknowledge follows the copy, so the AXI side holds config_data
  // until the set is complete in the core.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      config_ack <= 1'b0;
    end else if (copy) begin
      config_ack <= 1'b1;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sof_set_select <= 1'b0;
    end else if (copy) begin
      sof_set_select <= idle_set;
    end
  end

  // TARGET SET REGISTERS
  // The gates stay open through the reset, which clears both sets.
  logic taps_0_clk;
  logic taps_1_clk;

  clock_gate u_taps_0_gate (
    .clk        (clk),
    .enable     (!reset_n || (copy && !idle_set)),
    .test_enable(scan_en),
    .gated_clk  (taps_0_clk)
  );

  clock_gate u_taps_1_gate (
    .clk        (clk),
    .enable     (!reset_n || (copy && idle_set)),
    .test_enable(scan_en),
    .gated_clk  (taps_1_clk)
  );

  always_ff @(posedge taps_0_clk) begin
    if (!reset_n) begin
      target_taps_0 <= '0;
    end else begin
      target_taps_0 <= config_data;
    end
  end

  always_ff @(posedge taps_1_clk) begin
    if (!reset_n) begin
      target_taps_1 <= '0;
    end else begin
      target_taps_1 <= config_data;
    end
  end

  // EVENT ACCUMULATION
  logic        status_ack_sync;
  logic        events_waiting;
  logic        launch;
  logic        overrun_pending;
  logic [14:0] overrun_first;
  logic        discard_pending;
  logic [2:0]  sector_pending;
  logic [2:0]  drop_pending;

  sync_2ff u_status_ack_sync (
    .clk(clk),
    .d  (status_ack),
    .q  (status_ack_sync)
  );

  assign events_waiting = overrun_pending || discard_pending || (sector_pending != 3'd0) || (drop_pending != 3'd0);
  assign launch = !status_req && !status_ack_sync && !crossing_reset && events_waiting;

  // Counts saturate at 7, which only a stopped s_axi_aclk can reach. While it
  // runs, a handshake ends long before the next slot brings more events.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      overrun_pending <= 1'b0;
      discard_pending <= 1'b0;
      sector_pending <= 3'd0;
      drop_pending <= 3'd0;
    end else if (launch) begin
      overrun_pending <= overrun_event;
      discard_pending <= discard_event;
      sector_pending <= {2'd0, sector_done};
      drop_pending <= {2'd0, overrun_event};
    end else begin
      overrun_pending <= overrun_pending || overrun_event;
      discard_pending <= discard_pending || discard_event;
      if (sector_done && (sector_pending != 3'd7)) begin
        sector_pending <= sector_pending + 3'd1;
      end
      if (overrun_event && (drop_pending != 3'd7)) begin
        drop_pending <= drop_pending + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (overrun_event && (!overrun_pending || launch)) begin
      overrun_first <= overrun_position;
    end
  end

  // STATUS REQUEST
  always_ff @(posedge clk) begin
    if (launch) begin
      status_data <= {overrun_pending, overrun_first, discard_pending, sector_pending, drop_pending};
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      status_req <= 1'b0;
    end else if (launch) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

endmodule
