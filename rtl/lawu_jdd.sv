// Two-reader joint detector and windowed layered LDPC decoder.
module lawu_jdd #(
  parameter int APP_RF_DEPTH = 6
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,

  // SAMPLES
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [11:0] smp_r0,
  input  logic [11:0] smp_r1,

  // HARD DECISIONS
  output logic [63:0] hd_data,
  output logic        hd_first,
  output logic        hd_last,
  output logic        hd_valid,
  input  logic        hd_ready,

  // SOFT OUTPUT
  output logic [95:0] so_data,
  output logic        so_first,
  output logic        so_last,
  output logic        so_valid,
  input  logic        so_ready,

  // AXI4-LITE
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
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
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import lawu_jdd_pkg::*;

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // CORE RESET
  logic core_reset_n;
  logic rst;

  sync_2ff u_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_reset_n)
  );

  assign rst = !core_reset_n;

  // REGISTERS
  logic        axi_reset_n;
  logic        config_req;
  logic [47:0] config_data;
  logic        config_ack;
  logic        status_req;
  logic [22:0] status_data;
  logic        status_ack;
  logic        sof_set_select;
  logic [1:0]  busy_set_mask;
  logic [47:0] target_taps_0;
  logic [47:0] target_taps_1;
  logic        overrun_event;
  logic [14:0] overrun_position;
  logic        discard;
  logic        sector_done;

  axi_regs u_regs (
    .s_axi_aclk   (s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .irq          (irq),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n),
    .config_req   (config_req),
    .config_data  (config_data),
    .config_ack   (config_ack),
    .status_req   (status_req),
    .status_data  (status_data),
    .status_ack   (status_ack)
  );

  regs_core u_regs_core (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_n         (core_reset_n),
    .axi_reset_n     (axi_reset_n),
    .config_req      (config_req),
    .config_data     (config_data),
    .config_ack      (config_ack),
    .status_req      (status_req),
    .status_data     (status_data),
    .status_ack      (status_ack),
    .sof_set_select  (sof_set_select),
    .busy_set_mask   (busy_set_mask),
    .target_taps_0   (target_taps_0),
    .target_taps_1   (target_taps_1),
    .overrun_event   (overrun_event),
    .overrun_position(overrun_position),
    .discard_event   (discard),
    .sector_done     (sector_done)
  );

  // SLOT BROADCAST
  logic       slot_start;
  logic [7:0] cycle;

  // INGEST
  logic        position_done;
  logic        position_sof;
  logic        partial;
  logic        pair_taken;
  logic [1:0]  arrive_ring;
  logic        first_sample_read;
  logic [7:0]  first_sample_address;
  logic        turbo_sample_read;
  logic [7:0]  turbo_sample_address;
  logic [63:0] sample_data0;
  logic [63:0] sample_data1;

  ingest u_ingest (
    .clk                 (clk),
    .rst                 (rst),
    .smp_valid           (smp_valid),
    .smp_sof             (smp_sof),
    .smp_r0              (smp_r0),
    .smp_r1              (smp_r1),
    .cycle_phase         (cycle[1:0]),
    .arrive_ring         (arrive_ring),
    .pair_taken          (pair_taken),
    .sof_taken           (),
    .position_done       (position_done),
    .position_sof        (position_sof),
    .partial             (partial),
    .discard             (discard),
    .first_sample_read   (first_sample_read),
    .first_sample_address(first_sample_address),
    .turbo_sample_read   (turbo_sample_read),
    .turbo_sample_address(turbo_sample_address),
    .sample_data0        (sample_data0),
    .sample_data1        (sample_data1)
  );

  // DETECTORS
  logic        first_run_valid;
  logic        first_run_first;
  logic        first_run_tag;
  logic [2:0]  first_run_ring;
  logic        first_next_valid;
  logic        first_llr_valid;
  logic [2:0]  first_llr_ring;
  logic [7:0]  first_llr_step;
  logic [11:0] first_llr_data;
  logic        turbo_run_valid;
  logic        turbo_run_first;
  logic        turbo_run_tag;
  logic [2:0]  turbo_run_ring;
  logic        turbo_next_valid;
  logic        turbo_llr_valid;
  logic [2:0]  turbo_llr_ring;
  logic [7:0]  turbo_llr_step;
  logic [11:0] turbo_llr_data;
  logic        prior_step_request;
  logic [2:0]  prior_step_ring;
  logic [7:0]  prior_step_index;
  logic [11:0] prior_step_data;

  detector #(
    .TURBO(0),
    .PHASE(1)
  ) u_det_first (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_start        (slot_start),
    .cycle             (cycle),
    .run_valid         (first_run_valid),
    .run_first         (first_run_first),
    .run_tag           (first_run_tag),
    .run_ring          (first_run_ring),
    .next_valid        (first_next_valid),
    .taps0             (target_taps_0),
    .taps1             (target_taps_1),
    .sample_read       (first_sample_read),
    .sample_address    (first_sample_address),
    .sample_data0      (sample_data0),
    .sample_data1      (sample_data1),
    .prior_step_request(),
    .prior_step_ring   (),
    .prior_step_index  (),
    .prior_step_data   (12'd0),
    .llr_valid         (first_llr_valid),
    .llr_ring          (first_llr_ring),
    .llr_step          (first_llr_step),
    .llr_data          (first_llr_data)
  );

  detector #(
    .TURBO(1),
    .PHASE(2)
  ) u_det_turbo (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_start        (slot_start),
    .cycle             (cycle),
    .run_valid         (turbo_run_valid),
    .run_first         (turbo_run_first),
    .run_tag           (turbo_run_tag),
    .run_ring          (turbo_run_ring),
    .next_valid        (turbo_next_valid),
    .taps0             (target_taps_0),
    .taps1             (target_taps_1),
    .sample_read       (turbo_sample_read),
    .sample_address    (turbo_sample_address),
    .sample_data0      (sample_data0),
    .sample_data1      (sample_data1),
    .prior_step_request(prior_step_request),
    .prior_step_ring   (prior_step_ring),
    .prior_step_index  (prior_step_index),
    .prior_step_data   (prior_step_data),
    .llr_valid         (turbo_llr_valid),
    .llr_ring          (turbo_llr_ring),
    .llr_step          (turbo_llr_step),
    .llr_data          (turbo_llr_data)
  );

  // LANES
  logic               operand_valid;
  logic [CB_BITS-1:0] operand_data;
  logic [4:0]         operand_edge;
  logic [4:0]         operand_shift;
  logic               operand_absent;
  logic               operand_first_run;
  logic               msg_load_valid;
  logic [3:0]         msg_load_index;
  logic [122:0]       msg_load_data;
  logic               wb_valid;
  logic [4:0]         wb_edge;
  logic [CB_BITS-1:0] wb_data;
  logic               msg_store_valid;
  logic [3:0]         msg_store_index;
  logic [122:0]       msg_store_data;

  lane_array u_lanes (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .operand_valid    (operand_valid),
    .operand_data     (operand_data),
    .operand_edge     (operand_edge),
    .operand_shift    (operand_shift),
    .operand_absent   (operand_absent),
    .operand_first_run(operand_first_run),
    .msg_load_valid   (msg_load_valid),
    .msg_load_index   (msg_load_index),
    .msg_load_data    (msg_load_data),
    .wb_valid         (wb_valid),
    .wb_edge          (wb_edge),
    .wb_data          (wb_data),
    .msg_store_valid  (msg_store_valid),
    .msg_store_index  (msg_store_index),
    .msg_store_data   (msg_store_data)
  );

  // REGISTER FILE
  logic               w0_valid;
  logic [6:0]         w0_tag;
  logic [CB_BITS-1:0] w0_data;
  logic               w0_clean;
  logic               w1_valid;
  logic [6:0]         w1_tag;
  logic [CB_BITS-1:0] w1_data;
  logic               w1_clean;
  logic [6:0]         r0_tag;
  logic               r0_hit;
  logic [CB_BITS-1:0] r0_data;
  logic [6:0]         r2_tag;
  logic               r2_hit;
  logic [CB_BITS-1:0] r2_data;
  logic [3:0]         bank_free;
  logic [3:0]         dirty_count;
  logic               r1_valid;
  logic [6:0]         r1_tag;
  logic               r1_accept;
  logic               r2_drain_enable;
  logic               r2_drain_valid;
  logic [6:0]         r2_drain_tag;
  logic               r2_drain_accept;
  logic [3:0]         drain_bank;
  logic [3:0][6:0]    drain_tag;
  logic [3:0][CB_BITS-1:0] drain_data;
  logic               invalidate_valid;
  logic [2:0]         invalidate_ring;

  app_regfile #(
    .APP_RF_DEPTH(APP_RF_DEPTH)
  ) u_app_rf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .w0_valid        (w0_valid),
    .w0_tag          (w0_tag),
    .w0_data         (w0_data),
    .w0_clean        (w0_clean),
    .w1_valid        (w1_valid),
    .w1_tag          (w1_tag),
    .w1_data         (w1_data),
    .w1_clean        (w1_clean),
    .r0_tag          (r0_tag),
    .r0_hit          (r0_hit),
    .r0_data         (r0_data),
    .r2_tag          (r2_tag),
    .r2_hit          (r2_hit),
    .r2_dirty        (),
    .r2_data         (r2_data),
    .bank_free       (bank_free),
    .r1_valid        (r1_valid),
    .r1_tag          (r1_tag),
    .r1_accept       (r1_accept),
    .r2_drain_enable (r2_drain_enable),
    .r2_drain_valid  (r2_drain_valid),
    .r2_drain_tag    (r2_drain_tag),
    .r2_drain_accept (r2_drain_accept),
    .drain_bank      (drain_bank),
    .drain_tag       (drain_tag),
    .drain_data      (drain_data),
    .invalidate_valid(invalidate_valid),
    .invalidate_ring (invalidate_ring),
    .occupancy       (),
    .dirty_count     (dirty_count)
  );

  // OUTPUT STAGE
  logic               out_read_request;
  logic [6:0]         out_read_tag;
  logic               out_read_grant;
  logic [CB_BITS-1:0] out_read_data;
  logic               leave_valid;
  logic [2:0]         leave_ring;
  logic [7:0]         leave_sector;
  logic [6:0]         leave_index;
  logic               leave_first;
  logic               leave_last;
  logic               overwrite_valid;
  logic [2:0]         overwrite_ring;

  output_stage u_out (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .descriptor_valid (leave_valid),
    .descriptor_ring  (leave_ring),
    .descriptor_sector(leave_sector),
    .descriptor_index (leave_index),
    .descriptor_first (leave_first),
    .descriptor_last  (leave_last),
    .overwrite_valid  (overwrite_valid),
    .overwrite_ring   (overwrite_ring),
    .out_read_request (out_read_request),
    .out_read_tag     (out_read_tag),
    .out_read_grant   (out_read_grant),
    .out_read_data    (out_read_data),
    .hd_data          (hd_data),
    .hd_first         (hd_first),
    .hd_last          (hd_last),
    .hd_valid         (hd_valid),
    .hd_ready         (hd_ready),
    .so_data          (so_data),
    .so_first         (so_first),
    .so_last          (so_last),
    .so_valid         (so_valid),
    .so_ready         (so_ready),
    .overrun_event    (overrun_event),
    .overrun_position (overrun_position)
  );

  // MEMORIES
  logic [3:0]              bank_enable;
  logic [3:0]              bank_write;
  logic [3:0][5:0]         bank_address;
  logic [3:0][CB_BITS-1:0] bank_write_data;
  logic [3:0][CB_BITS-1:0] bank_read_data;
  logic                    chk_enable;
  logic                    chk_write;
  logic [7:0]              chk_address;
  logic [127:0]            chk_write_data;
  logic [127:0]            chk_read_data;
  logic                    ext_enable;
  logic                    ext_write;
  logic [7:0]              ext_address;
  logic [127:0]            ext_write_data;
  logic [127:0]            ext_read_data;

  sram_1rw #(
    .DEPTH(64),
    .WIDTH(CB_BITS)
  ) u_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data (bank_read_data[0])
  );

  sram_1rw #(
    .DEPTH(64),
    .WIDTH(CB_BITS)
  ) u_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data (bank_read_data[1])
  );

  sram_1rw #(
    .DEPTH(64),
    .WIDTH(CB_BITS)
  ) u_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (bank_write[2]),
    .address   (bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data (bank_read_data[2])
  );

  sram_1rw #(
    .DEPTH(64),
    .WIDTH(CB_BITS)
  ) u_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (bank_write[3]),
    .address   (bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data (bank_read_data[3])
  );

  sram_1rw #(
    .DEPTH(256),
    .WIDTH(128)
  ) u_chk_mem (
    .clk       (clk),
    .enable    (chk_enable),
    .write     (chk_write),
    .address   (chk_address),
    .write_data(chk_write_data),
    .read_data (chk_read_data)
  );

  sram_1rw #(
    .DEPTH(256),
    .WIDTH(128)
  ) u_ext_mem (
    .clk       (clk),
    .enable    (ext_enable),
    .write     (ext_write),
    .address   (ext_address),
    .write_data(ext_write_data),
    .read_data (ext_read_data)
  );

  // SCHEDULER
  scheduler u_sched (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .position_done       (position_done),
    .position_sof        (position_sof),
    .partial             (partial),
    .pair_taken          (pair_taken),
    .discard             (discard),
    .arrive_ring         (arrive_ring),
    .slot_start          (slot_start),
    .cycle               (cycle),
    .first_run_valid     (first_run_valid),
    .first_run_first     (first_run_first),
    .first_run_tag       (first_run_tag),
    .first_run_ring      (first_run_ring),
    .first_next_valid    (first_next_valid),
    .first_llr_valid     (first_llr_valid),
    .first_llr_ring      (first_llr_ring),
    .first_llr_step      (first_llr_step),
    .first_llr_data      (first_llr_data),
    .turbo_run_valid     (turbo_run_valid),
    .turbo_run_first     (turbo_run_first),
    .turbo_run_tag       (turbo_run_tag),
    .turbo_run_ring      (turbo_run_ring),
    .turbo_next_valid    (turbo_next_valid),
    .turbo_llr_valid     (turbo_llr_valid),
    .turbo_llr_ring      (turbo_llr_ring),
    .turbo_llr_step      (turbo_llr_step),
    .turbo_llr_data      (turbo_llr_data),
    .prior_step_request  (prior_step_request),
    .prior_step_ring     (prior_step_ring),
    .prior_step_index    (prior_step_index),
    .prior_step_data     (prior_step_data),
    .operand_valid       (operand_valid),
    .operand_data        (operand_data),
    .operand_edge        (operand_edge),
    .operand_shift       (operand_shift),
    .operand_absent      (operand_absent),
    .operand_first_run   (operand_first_run),
    .msg_load_valid      (msg_load_valid),
    .msg_load_index      (msg_load_index),
    .msg_load_data       (msg_load_data),
    .wb_valid            (wb_valid),
    .wb_edge             (wb_edge),
    .wb_data             (wb_data),
    .msg_store_valid     (msg_store_valid),
    .msg_store_index     (msg_store_index),
    .msg_store_data      (msg_store_data),
    .w0_valid            (w0_valid),
    .w0_tag              (w0_tag),
    .w0_data             (w0_data),
    .w0_clean            (w0_clean),
    .w1_valid            (w1_valid),
    .w1_tag              (w1_tag),
    .w1_data             (w1_data),
    .w1_clean            (w1_clean),
    .r0_tag              (r0_tag),
    .r0_hit              (r0_hit),
    .r0_data             (r0_data),
    .r2_tag              (r2_tag),
    .r2_hit              (r2_hit),
    .r2_data             (r2_data),
    .bank_free           (bank_free),
    .dirty_count         (dirty_count),
    .r1_valid            (r1_valid),
    .r1_tag              (r1_tag),
    .r1_accept           (r1_accept),
    .r2_drain_enable     (r2_drain_enable),
    .r2_drain_valid      (r2_drain_valid),
    .r2_drain_tag        (r2_drain_tag),
    .r2_drain_accept     (r2_drain_accept),
    .drain_bank          (drain_bank),
    .drain_tag           (drain_tag),
    .drain_data          (drain_data),
    .invalidate_valid    (invalidate_valid),
    .invalidate_ring     (invalidate_ring),
    .out_read_request    (out_read_request),
    .out_read_tag        (out_read_tag),
    .out_read_grant      (out_read_grant),
    .out_read_data       (out_read_data),
    .leave_valid         (leave_valid),
    .leave_ring          (leave_ring),
    .leave_sector        (leave_sector),
    .leave_index         (leave_index),
    .leave_first         (leave_first),
    .leave_last          (leave_last),
    .overwrite_valid     (overwrite_valid),
    .overwrite_ring      (overwrite_ring),
    .sof_set_select      (sof_set_select),
    .busy_set_mask       (busy_set_mask),
    .sector_done         (sector_done),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .bank_read_data      (bank_read_data),
    .chk_enable          (chk_enable),
    .chk_write           (chk_write),
    .chk_address         (chk_address),
    .chk_write_data      (chk_write_data),
    .chk_read_data       (chk_read_data),
    .ext_enable          (ext_enable),
    .ext_write           (ext_write),
    .ext_address         (ext_address),
    .ext_write_data      (ext_write_data),
    .ext_read_data       (ext_read_data)
  );

endmodule
