`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real AXI_PERIOD_NS = 2.0;
  localparam real AXI_PHASE_NS = 0.37;
  localparam int CORE_RESET_CYCLES = 16;   // minimum lengths of the interface note
  localparam int AXI_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;        // clk cycles checked after both resets
  localparam int REPORT_LIMIT = 10;
  localparam int CONTROL_BITS = 16;
  localparam int BUSES = 3;

  logic clk;
  logic rst_n;
  logic s_axi_aclk;
  logic s_axi_aresetn;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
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

  lawu_jdd dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    s_axi_aclk = 1'b0;
    #(AXI_PHASE_NS);
    forever #(AXI_PERIOD_NS / 2.0) s_axi_aclk = ~s_axi_aclk;
  end

  // OUTPUT GROUPS
  logic [CONTROL_BITS-1:0] control;
  string control_name [CONTROL_BITS] = '{
    "hd_valid", "hd_first", "hd_last", "so_valid", "so_first", "so_last",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[0]", "s_axi_bresp[1]",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[0]", "s_axi_rresp[1]", "irq"
  };
  assign control = {irq, s_axi_rresp, s_axi_rvalid, s_axi_arready, s_axi_bresp, s_axi_bvalid, s_axi_wready,
                    s_axi_awready, so_last, so_first, so_valid, hd_last, hd_first, hd_valid};

  string bus_name [BUSES] = '{"hd_data", "so_data", "s_axi_rdata"};
  string bus_valid_name [BUSES] = '{"hd_valid", "so_valid", "s_axi_rvalid"};
  logic [BUSES-1:0] bus_unknown;
  logic [BUSES-1:0] bus_valid;
  assign bus_unknown = {$isunknown(s_axi_rdata), $isunknown(so_data), $isunknown(hd_data)};
  assign bus_valid = {s_axi_rvalid, so_valid, hd_valid};

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // MONITOR
  // Every output is sampled at each falling clk edge from time 0. Only samples after both resets count
  // against the design; earlier ones give the time at which each output became known for good.
  bit checking;
  realtime known_since [CONTROL_BITS];
  int control_unknown [CONTROL_BITS];
  int bus_idle_unknown [BUSES];
  int bus_valid_unknown [BUSES];
  int samples;
  int reports;

  initial begin
    foreach (known_since[bit_index]) begin
      known_since[bit_index] = -1.0;
    end
    forever begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          known_since[bit_index] = -1.0;
        end else if (known_since[bit_index] < 0.0) begin
          known_since[bit_index] = $realtime;
        end
      end
      if (checking) begin
        samples++;
        for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
          if ($isunknown(control[bit_index])) begin
            control_unknown[bit_index]++;
            if (reports++ < REPORT_LIMIT) begin
              $display("%t: %s is %b after reset", $realtime, control_name[bit_index], control[bit_index]);
            end
          end
        end
        for (int bus = 0; bus < BUSES; bus++) begin
          if (bus_unknown[bus] && bus_valid[bus] === 1'b1) begin
            bus_valid_unknown[bus]++;
            if (reports++ < REPORT_LIMIT) begin
              $display("%t: %s is unknown while %s is high", $realtime, bus_name[bus], bus_valid_name[bus]);
            end
          end else if (bus_unknown[bus] && bus_valid[bus] === 1'b0) begin
            bus_idle_unknown[bus]++;
          end
        end
      end
    end
  end

  // RUN
  initial begin
    int failed;
    $timeformat(-9, 2, " ns", 9);
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    smp_r0 = '0;
    smp_r1 = '0;
    hd_ready = 1'b1;
    so_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge s_axi_aclk);
        @(negedge s_axi_aclk);
        s_axi_aresetn = 1'b1;
      end
    join
    $display("%t: both resets released", $realtime);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #(CLK_PERIOD_NS / 4.0);

    failed = 0;
    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
      if (known_since[bit_index] < 0.0) begin
        $display("%s unknown at the end, %0d of %0d samples unknown", padded(control_name[bit_index], 15),
                 control_unknown[bit_index], samples);
      end else begin
        $display("%s known from %t, %0d of %0d samples unknown", padded(control_name[bit_index], 15),
                 known_since[bit_index], control_unknown[bit_index], samples);
      end
      failed += control_unknown[bit_index] != 0;
    end
    for (int bus = 0; bus < BUSES; bus++) begin
      $display("%s unknown in %0d samples with %s low, %0d with it high", padded(bus_name[bus], 15),
               bus_idle_unknown[bus], bus_valid_name[bus], bus_valid_unknown[bus]);
      failed += bus_valid_unknown[bus] != 0;
    end
    if (samples < IDLE_CYCLES) begin
      $error("RESET FAIL: %0d samples taken", samples);
    end else if (failed != 0) begin
      $error("RESET FAIL: %0d outputs unknown after reset", failed);
    end else begin
      $display("RESET PASS: %0d control outputs known in %0d samples after reset", CONTROL_BITS, samples);
    end
    $finish;
  end

endmodule
