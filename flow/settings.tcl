# SHARED
set design_top lawu_jdd
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8
set async_resets {rst_n s_axi_aresetn}

# LIBRARIES
# The slow corner comes first, so its units (ps, fF) hold; the SRAM models come last. RVT comes first
# for flops and clock buffers. SLVT is offered to synthesis and repair, and the floorplan check holds
# its share of the cells to the specification's 32%.
set corner_vts {R L SL}
set lib_files {}
foreach vt $corner_vts {
  set name [dict get {R RVT L LVT SL SLVT} $vt]
  lappend lib_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz
}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x256}
foreach master $macro_masters {
  lappend lib_files $platform_dir/lib/NLDM/$master.lib
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $corner_vts {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
}

# SYNTHESIS
# DFFHQx4 and the falling-edge DFFLQx4 have Q outputs and no scan twin, the set/reset flop has none
# either, and latches have no place in a full-scan design.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer_master BUFx4_ASAP7_75t_R

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.52
set aspect_ratio 1.6                     ;# die height over die width
set core_margin 2.16                     ;# die edge to core, in um
set macro_halo 2.0                       ;# keep-out round every macro, in um
set pin_edge_channel 10.0                ;# extra room at a macro's pin edge for hold buffers, in um
set bank_spacing 20.0                    ;# between the application banks, in um
set ingest_inset 4.0                     ;# ingest macros in from the west core edge, in um
set ingest_bottom 8.0                    ;# lowest ingest macro above the core's south edge, in um
set band_density 0.50                    ;# cell density that sizes the lane and register-file regions
set pin_edge_margin 4.0                  ;# first and last pin slot in from the core's corners, in um
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7                  ;# M1 carries cell pins only
set clock_layers M4-M7
set pin_layer_vertical M5                ;# north and south pins
set pin_layer_horizontal M4              ;# west pins
set unit_prefixes {u_ingest u_det_first u_det_turbo u_ext_mem u_lanes u_chk_mem u_bank0 u_bank1 u_bank2 u_bank3
                   u_app_rf u_sched u_out u_regs u_regs_core u_reset_sync}

# POWER GRID
# Strap pitches, each a VDD and VSS pair, in um. The block draws about 116 mW on the workload (run r07),
# some 2 W/mm2, and the static drop must stay within 3%. With 5.4 um on M5 and M6, 10.8 um on M7 and
# 1.6 um straps at 21.6 um on M8 and M9 it was 9.9%.
set grid_pitch_m5 2.7
set grid_pitch_m6 2.7
set grid_pitch_m7 5.4
set grid_width_top 2.0                   ;# M8 and M9, the widest that the grid generator draws
set grid_pitch_top 10.8

# SCAN
set scan_chains 16
set scan_core_clock clk
set scan_axi_clock s_axi_aclk
set scan_chain_axi 15                    ;# the one chain on s_axi_aclk, the others are on clk
set sync_first_stage {*sync*.stage*}     ;# first flop of every sync_2ff
set scan_swap {DFFHQNx SDFHx DFFLQNx SDFLx}   ;# plain flop name stem, scan twin stem

# PLACEMENT
set place_density 0.62
set place_seed 1
set setup_margin 0                       ;# ps

# CLOCK TREE
# Hold is repaired at the fast corner too. The SRAM models have one view, so it serves both corners.
set fast_lib_files {}
foreach vt $corner_vts {
  set name [dict get {R RVT L LVT SL SLVT} $vt]
  lappend fast_lib_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_FF_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${name}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${name}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${name}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${name}_FF_nldm_211120.lib.gz
}
foreach master $macro_masters {
  lappend fast_lib_files $platform_dir/lib/NLDM/$master.lib
}
set clock_buffer BUFx12_ASAP7_75t_R
set clock_wire_layer M5                  ;# 19 ohm/um, against the platform's 51 for clock wires
# The skew limit counts the tree builder's reserve for routing (about 30 ps). With copied clock gates the
# tree came out at 70 ps; a limit of 40 ps made it 81 ps and 90 ps later, for 5% fewer hold buffers (run r09).
set clock_max_skew 80                    ;# ps
set gate_copy_sinks 100                  ;# registers behind one clock gate copy (run r14)
set gate_copy_span 50                    ;# um, half perimeter of a copy's registers, where it has 32 or more
set gate_copy_least 16                   ;# registers, the fewest that a split by span leaves behind one copy
set hold_margin 10                       ;# ps
set chain_arrival_step 10                ;# ps, leaf arrivals that a scan chain takes as one (run r17)

# ROUTING
# Global-route capacity kept back on each layer for the detailed router, more on the lower layers, whose
# tracks also serve pin access.
set route_adjustments {M2 0.4 M3 0.3 M4 0.25 M5-M7 0.15}
# Rounds of repair on the extracted wires after detailed routing.
set eco_rounds 3
set eco_hold_margin 5                    ;# ps
set eco_slew_margin 25                   ;# percent, slew and capacitance
# Resistance of one cut, in ohms, from the platform's wire values; sign-off's extraction uses the same.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# Each Vt has its own implant, so fillers come in every Vt and the filler beside a cell takes its Vt.
set fill_cells {}
set eco_fill_cells {}
foreach vt $corner_vts {
  foreach stem {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_cells ${stem}_ASAP7_75t_$vt
  }
  lappend eco_fill_cells FILLERxp5_ASAP7_75t_$vt
}

# CHECKS
# The clock-tree stage ends near 62% of the core. The bound leaves room for the repairs after routing and
# stops a layout that has outgrown the outline sized at 52%.
set routed_utilization_max 0.70
# Skew is the spread of clock arrival over all sinks of one clock at one corner, derates included. The tree
# came out at 150 ps at the slow corner by placement estimate, and a fifth of the clk period leaves room for
# routing while still catching a branch that lost its buffers.
set routed_clock_skew_max 200            ;# ps
