module lawu_jdd_rf12_tb;

  logic clk;
  logic rst_n;
  logic smp_valid;
  logic smp_sof;
  logic [11:0] smp_r0;
  logic [11:0] smp_r1;
  logic [63:0] hd_data;
  logic hd_first;
  logic hd_last;
  logic hd_valid;
  logic hd_ready;
  logic [95:0] so_data;
  logic so_first;
  logic so_last;
  logic so_valid;
  logic so_ready;
  logic s_axi_aclk;
  logic s_axi_aresetn;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lawu_jdd #(
    .APP_RF_DEPTH (12)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_r0        (smp_r0),
    .smp_r1        (smp_r1),
    .hd_data       (hd_data),
    .hd_first      (hd_first),
    .hd_last       (hd_last),
    .hd_valid      (hd_valid),
    .hd_ready      (hd_ready),
    .so_data       (so_data),
    .so_first      (so_first),
    .so_last       (so_last),
    .so_valid      (so_valid),
    .so_ready      (so_ready),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  lawu_jdd_bench #(
    .FIXED_TEST ("backpressure")
  ) bench (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_r0        (smp_r0),
    .smp_r1        (smp_r1),
    .hd_data       (hd_data),
    .hd_first      (hd_first),
    .hd_last       (hd_last),
    .hd_valid      (hd_valid),
    .hd_ready      (hd_ready),
    .so_data       (so_data),
    .so_first      (so_first),
    .so_last       (so_last),
    .so_valid      (so_valid),
    .so_ready      (so_ready),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in)
  );

endmodule
