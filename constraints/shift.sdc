# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 60 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 60 [get_clocks s_axi_aclk]

# MODE
# Shift mode: scan_en selects SI on every scan flop and opens every clock gate through its test pin.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM models have a typical view only, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
# Every budget in this mode is 30% of the 10 ns shift period.
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {smp_valid smp_sof smp_r0[*] smp_r1[*] hd_ready so_ready
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                           scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {hd_data[*] hd_first hd_last hd_valid so_data[*] so_first so_last so_valid
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                            scan_out[14]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI PORTS
# Chain 15 belongs to the AXI domain.
set axi_edge [at_mean_arrival s_axi_aclk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                          s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready scan_in[15]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                           s_axi_rresp[*] s_axi_rvalid irq scan_out[15]}]
set_input_delay {*}$axi_edge -max 3000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 3000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# RESETS
# rst_n is asynchronous at the pin and reaches only its sync_2ff, so its one path is bounded to one shift
# period and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# Hold has no meaning for an asynchronous pin; the setup bound above stays.
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn is asynchronous at the pin and reaches only its sync_2ff, so its one path is bounded to one
# shift period and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports s_axi_aresetn]
# Hold has no meaning for an asynchronous pin; the setup bound above stays.
set_false_path -hold -from [get_ports s_axi_aresetn]

# CLOCK CROSSINGS
# The two shift clocks stay asynchronous, and the functional crossings through sync_2ff with held data
# remain in the netlist. Each crossing path is bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
# The destination samples held data only after the synchroniser, so same-edge hold does not apply.
set_false_path -hold -from [get_clocks clk] -to [get_clocks s_axi_aclk]
# Configuration crosses into the core through the same scheme.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
# The destination samples held data only after the synchroniser, so same-edge hold does not apply.
set_false_path -hold -from [get_clocks s_axi_aclk] -to [get_clocks clk]
