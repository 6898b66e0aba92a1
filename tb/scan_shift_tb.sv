`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_SHIFTS = 256;       // shifts checked after the chain has filled
  localparam int REPORT_LIMIT = 5;         // mismatches printed per chain
  localparam real PERIOD_NS = 10.0;        // shift at 100 MHz on both clocks
  localparam real AXI_PHASE_NS = 3.3;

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
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    s_axi_aclk = 1'b0;
    #(AXI_PHASE_NS);
    forever #(PERIOD_NS / 2.0) s_axi_aclk = ~s_axi_aclk;
  end

  // CHAIN TABLE
  int chain_length [CHAINS];
  bit chain_parity [CHAINS];
  bit chain_on_axi [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  task automatic read_table(string path);
    int file;
    int chain;
    int length;
    int parity;
    string clock;
    bit listed [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: no chain table %s", path);
    end
    while ($fscanf(file, "%d %d %d %s", chain, length, parity, clock) == 4) begin
      if (chain < 0 || chain >= CHAINS || listed[chain] || length < 1) begin
        $fatal(1, "SCAN FAIL: bad chain table row for chain %0d", chain);
      end
      if (clock == "clk") begin
        chain_on_axi[chain] = 1'b0;
      end else if (clock == "s_axi_aclk") begin
        chain_on_axi[chain] = 1'b1;
      end else begin
        $fatal(1, "SCAN FAIL: chain %0d is clocked by %s", chain, clock);
      end
      listed[chain] = 1'b1;
      chain_length[chain] = length;
      chain_parity[chain] = parity[0];
    end
    $fclose(file);
    foreach (listed[chain_index]) begin
      if (!listed[chain_index]) begin
        $fatal(1, "SCAN FAIL: chain %0d is missing from %s", chain_index, path);
      end
    end
  endtask

  task automatic falling_edge(int chain);
    if (chain_on_axi[chain]) begin
      @(negedge s_axi_aclk);
    end else begin
      @(negedge clk);
    end
  endtask

  // SHIFT
  // A bit driven before rising edge n leaves the chain at the falling edge after rising edge n + length - 1,
  // inverted when the chain has an odd number of inverting links.
  task automatic shift_chain(int chain);
    bit [31:0] state;
    bit sent [$];
    bit expected;
    logic observed;
    state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
    for (int shift = 0; shift < chain_length[chain] + EXTRA_SHIFTS; shift++) begin
      falling_edge(chain);
      if (shift >= chain_length[chain]) begin
        expected = sent[shift - chain_length[chain]] ^ chain_parity[chain];
        observed = scan_out[chain];
        checked[chain]++;
        if ($isunknown(observed)) begin
          unknowns[chain]++;
        end else if (observed !== expected) begin
          mismatches[chain]++;
        end
        if (observed !== expected && unknowns[chain] + mismatches[chain] <= REPORT_LIMIT) begin
          $display("chain %0d, shift %0d: scan_out is %b, expected %b", chain, shift, observed, expected);
        end
      end
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      sent.push_back(state[0]);
      scan_in[chain] = state[0];
    end
  endtask

  // RUN
  initial begin
    string table_path;
    int failed;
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

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "SCAN FAIL: no +chains=TABLE");
    end
    read_table(table_path);

    // Both resets are held for their minimum lengths in functional mode before the shift starts.
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge s_axi_aclk);
        @(negedge s_axi_aclk);
        s_axi_aresetn = 1'b1;
      end
    join
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  parity %0d  %s  %4d checked  %4d mismatches  %4d unknown", chain,
               chain_length[chain], chain_parity[chain], chain_on_axi[chain] ? "s_axi_aclk" : "clk       ",
               checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] != EXTRA_SHIFTS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits each after the fill", CHAINS, EXTRA_SHIFTS);
    end
    $finish;
  end

endmodule
