// AXI4-Lite register block and the AXI-clock half of the crossing to the core clock.
module axi_regs (
  // AXI4-LITE SLAVE
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // CROSSING TO THE CORE CLOCK
  input  logic        core_reset_n,  // synchronized core reset, core clock
  output logic        axi_reset_n,   // synchronized AXI reset
  output logic        config_req,
  output logic [47:0] config_data,
  input  logic        config_ack,
  input  logic        status_req,
  input  logic [22:0] status_data,
  output logic        status_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4C4A_0100;

  localparam logic [9:0] OFFSET_ID             = 10'h000;
  localparam logic [9:0] OFFSET_STATUS         = 10'h001;
  localparam logic [9:0] OFFSET_IRQ_ENABLE     = 10'h002;
  localparam logic [9:0] OFFSET_TARGET_COMMIT  = 10'h003;
  localparam logic [9:0] OFFSET_TARGET_READER0 = 10'h004;
  localparam logic [9:0] OFFSET_TARGET_READER1 = 10'h005;
  localparam logic [9:0] OFFSET_SECTOR_COUNT   = 10'h006;
  localparam logic [9:0] OFFSET_DROP_COUNT     = 10'h007;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // RESETS
  logic reset_n;
  logic core_running;
  logic crossing_reset;

  sync_2ff u_reset_sync (
    .clk(s_axi_aclk),
    .d  (s_axi_aresetn),
    .q  (reset_n)
  );

  sync_2ff u_core_reset_sync (
    .clk(s_axi_aclk),
    .d  (core_reset_n),
    .q  (core_running)
  );

  assign axi_reset_n = reset_n;
  assign crossing_reset = !reset_n || !core_running;

  // HANDSHAKE OUTPUTS
  logic aw_ready;
  logic w_ready;
  logic b_valid;
  logic ar_ready;
  logic r_valid;

  assign s_axi_awready = aw_ready && reset_n;
  assign s_axi_wready = w_ready && reset_n;
  assign s_axi_bvalid = b_valid && reset_n;
  assign s_axi_arready = ar_ready && reset_n;
  assign s_axi_rvalid = r_valid && reset_n;

  logic aw_accept;
  logic w_accept;
  logic b_done;
  logic ar_accept;
  logic r_done;

  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign b_done = s_axi_bvalid && s_axi_bready;
  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign r_done = s_axi_rvalid && s_axi_rready;

  // WRITE ADDRESS AND DATA HOLDING
  logic        aw_full;
  logic        w_full;
  logic [9:0]  write_offset;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_cycle;

  always_ff @(posedge s_axi_aclk) begin
    if (aw_accept) begin
      write_offset <= s_axi_awaddr[11:2];
    end
    if (w_accept) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // The write is performed in the cycle after both halves are held, and the
  // readies stay low until its response is taken, so one write is outstanding.
  assign write_cycle = aw_full && w_full;

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_ready <= 1'b0;
        aw_full <= 1'b1;
      end
      if (w_accept) begin
        w_ready <= 1'b0;
        w_full <= 1'b1;
      end
      if (write_cycle) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        b_valid <= 1'b1;
      end
      if (b_done) begin
        b_valid <= 1'b0;
        aw_ready <= 1'b1;
        w_ready <= 1'b1;
      end
    end
  end

  // WRITE DECODE
  logic write_status;
  logic write_irq_enable;
  logic commit_request;
  logic write_reader0;
  logic write_reader1;
  logic commit_pending;
  logic commit_refused;
  logic commit_launch;

  assign write_status = write_cycle && (write_offset == OFFSET_STATUS);
  assign write_irq_enable = write_cycle && (write_offset == OFFSET_IRQ_ENABLE);
  assign commit_request = write_cycle && (write_offset == OFFSET_TARGET_COMMIT) && write_strobe[0] && write_data[0];
  assign write_reader0 = write_cycle && (write_offset == OFFSET_TARGET_READER0);
  assign write_reader1 = write_cycle && (write_offset == OFFSET_TARGET_READER1);

  assign commit_refused = commit_pending || !core_running;
  assign commit_launch = commit_request && !commit_refused;

  logic       write_mapped;
  logic [1:0] write_response;

  // The map fills the first eight words, and every other offset is unmapped.
  assign write_mapped = (write_offset[9:3] == 7'd0);
  assign write_response = (!write_mapped || (commit_request && commit_refused)) ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_cycle) begin
      s_axi_bresp <= write_response;
    end
  end

  // TARGET STAGING
  logic [23:0] stage_reader0;
  logic [23:0] stage_reader1;

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      stage_reader0 <= '0;
      stage_reader1 <= '0;
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        if (write_reader0 && write_strobe[tap]) begin
          stage_reader0[6*tap +: 6] <= write_data[8*tap +: 6];
        end
        if (write_reader1 && write_strobe[tap]) begin
          stage_reader1[6*tap +: 6] <= write_data[8*tap +: 6];
        end
      end
    end
  end

  // CONFIGURATION REQUEST
  logic config_ack_sync;

  sync_2ff u_config_ack_sync (
    .clk(s_axi_aclk),
    .d  (config_ack),
    .q  (config_ack_sync)
  );

  assign commit_pending = config_req || config_ack_sync;

  // Held data changes only at a launch, which waits until the previous
  // four-phase handshake has returned to idle.
  always_ff @(posedge s_axi_aclk) begin
    if (commit_launch) begin
      config_data <= {stage_reader1, stage_reader0};
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (crossing_reset) begin
      config_req <= 1'b0;
    end else if (commit_launch) begin
      config_req <= 1'b1;
    end else if (config_ack_sync) begin
      config_req <= 1'b0;
    end
  end

  // STATUS RETURN
  logic        status_req_sync;
  logic        status_capture;
  logic        status_apply;
  logic [22:0] status_hold;

  sync_2ff u_status_req_sync (
    .clk(s_axi_aclk),
    .d  (status_req),
    .q  (status_req_sync)
  );

  assign status_capture = status_req_sync && !status_ack && !crossing_reset;

  always_ff @(posedge s_axi_aclk) begin
    if (crossing_reset) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (status_capture) begin
      status_hold <= status_data;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      status_apply <= 1'b0;
    end else begin
      status_apply <= status_capture;
    end
  end

  // STICKY STATUS
  logic        overrun;
  logic        discard;
  logic [14:0] overrun_position;
  logic        overrun_set;
  logic        overrun_clear;
  logic        discard_set;
  logic        discard_clear;

  assign overrun_set = status_apply && status_hold[22];
  assign discard_set = status_apply && status_hold[6];
  assign overrun_clear = write_status && write_strobe[0] && write_data[0];
  assign discard_clear = write_status && write_strobe[0] && write_data[1];

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      overrun <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (overrun_set) begin
        overrun <= 1'b1;
      end else if (overrun_clear) begin
        overrun <= 1'b0;
      end
      if (discard_set) begin
        discard <= 1'b1;
      end else if (discard_clear) begin
        discard <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (overrun_set && (!overrun || overrun_clear)) begin
      overrun_position <= status_hold[21:7];
    end
  end

  // COUNTERS
  logic [15:0] sector_count;
  logic [15:0] drop_count;

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      sector_count <= '0;
      drop_count <= '0;
    end else if (status_apply) begin
      sector_count <= sector_count + 16'(status_hold[5:3]);
      drop_count <= drop_count + 16'(status_hold[2:0]);
    end
  end

  // INTERRUPT
  logic [1:0] irq_enable;

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      irq_enable <= 2'b00;
    end else if (write_irq_enable && write_strobe[0]) begin
      irq_enable <= write_data[1:0];
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |({discard, overrun} & irq_enable);
    end
  end

  // READ PATH
  logic        ar_full;
  logic [9:0]  read_offset;
  logic [31:0] read_value;

  always_ff @(posedge s_axi_aclk) begin
    if (ar_accept) begin
      read_offset <= s_axi_araddr[11:2];
    end
  end

  always_comb begin
    read_value = '0;
    case (read_offset)
      OFFSET_ID: begin
        read_value = ID_VALUE;
      end
      OFFSET_STATUS: begin
        read_value[0] = overrun;
        read_value[1] = discard;
        read_value[2] = commit_pending;
        read_value[3] = !core_running;
        read_value[31:17] = overrun ? overrun_position : 15'd0;
      end
      OFFSET_IRQ_ENABLE: begin
        read_value[1:0] = irq_enable;
      end
      OFFSET_TARGET_READER0: begin
        for (int tap = 0; tap < 4; tap++) begin
          read_value[8*tap +: 6] = stage_reader0[6*tap +: 6];
        end
      end
      OFFSET_TARGET_READER1: begin
        for (int tap = 0; tap < 4; tap++) begin
          read_value[8*tap +: 6] = stage_reader1[6*tap +: 6];
        end
      end
      OFFSET_SECTOR_COUNT: begin
        read_value[15:0] = sector_count;
      end
      OFFSET_DROP_COUNT: begin
        read_value[15:0] = drop_count;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      ar_ready <= 1'b1;
      ar_full <= 1'b0;
      r_valid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (ar_accept) begin
        ar_ready <= 1'b0;
        ar_full <= 1'b1;
      end
      if (ar_full) begin
        ar_full <= 1'b0;
        r_valid <= 1'b1;
        s_axi_rresp <= (read_offset[9:3] == 7'd0) ? RESP_OKAY : RESP_SLVERR;
      end
      if (r_done) begin
        r_valid <= 1'b0;
        ar_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (ar_full) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
