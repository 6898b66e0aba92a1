source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set stage $build/eco
file mkdir $stage
set_thread_count $thread_count

# READ
define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $build/route/$design_top.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform leaves M8 and M9 without resistance; these values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
apply_cut_resistance

# TIMING ON THE ROUTED WIRES
read_corner_spef $build/route/$design_top.spef {slow fast}
set rules $platform_dir/rcx_patterns.rules
proc timing_summary {file} {
  report_wns > $file
  report_tns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only >> $file
    report_checks -path_delay min -scenes $corner -format slack_only >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
timing_summary $stage/before_eco.txt

# ECO
# Setup, hold and limit misses on the extracted wires are mended in rounds of repair and incremental
# routing; a round that makes timing worse is undone. Every net is extracted exactly in each round, as
# sign-off extracts it. This session's two corners and the router's extraction read hold a few ps better
# than sign-off's session of one corner (run r09), hence the hold margin. The fill comes out first to give
# new cells room, and the gaps are filled again with fillers alone, which carry only the rails and so
# cannot break a spacing rule against the finished wires.
free_scan_enable
remove_fillers
lassign [split $signal_layers -] bottom_layer top_layer
repair_extracted $eco_rounds $setup_margin $eco_hold_margin [list -ext_model_file $rules -exact] \
  [list -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin] \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
filler_placement $eco_fill_cells
global_connect
check_placement -verbose
check_supplies

# SAVE
# The database and DEF are written before the last extraction, which would drop the router's patches.
set wiring_faults [wiring_faults]
puts "eco: $wiring_faults wiring faults"
write_db $stage/$design_top.odb
write_def $stage/$design_top.def
write_verilog $stage/$design_top.v
if {$wiring_faults} {
  error "$wiring_faults wiring faults on the routed design"
}

# REPORT
write_signoff_spef $stage/$design_top.spef
read_corner_spef $stage/$design_top.spef {slow fast}
timing_summary $stage/timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $stage/paths.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $stage/hold_paths_$corner.txt
}
report_design_area >> $stage/timing.txt
check_antennas -report_file $stage/antenna.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
