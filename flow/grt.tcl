source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set stage $build/grt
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
read_db $build/cts/$design_top.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
use_extraction_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
proc route_overflow {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

global_route -guide_file $stage/route.guide -congestion_iterations 50 \
  -congestion_report_file $stage/congestion.rpt -allow_congestion -verbose
set overflow [route_overflow $stage/congestion.rpt]
puts "grt: $overflow gcells over the capacity left after the reserve, after the first route"

estimate_parasitics -global_routing
# Read again on the routed estimate, so the port budgets' reference register sits at the mean arrival.
read_constraints $::env(FLOW_SDC)
free_scan_enable
report_wns > $stage/before_repair.txt
report_tns >> $stage/before_repair.txt
report_worst_slack -max >> $stage/before_repair.txt
report_worst_slack -min >> $stage/before_repair.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $stage/before_repair.txt

# REPAIR
# Repairs move and add cells, so each is followed by legalisation and an incremental route of the nets
# that moved. The congestion reports count gcells over the capacity that the reserve leaves; the route
# still goes on where each of them has free tracks, which the router's own routability check decides.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage/congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage/congestion_timing.rpt
set overflow [route_overflow $stage/congestion_timing.rpt]
puts "grt: $overflow gcells over the capacity left after the reserve"

# REPORT
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $stage/paths.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $stage/hold_paths_$corner.txt
}
set timing $stage/timing.txt
report_wns > $timing
report_tns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# SAVE
write_db $stage/$design_top.odb
write_def $stage/$design_top.def
if {![routable $stage/routability.rpt]} {
  error "the global route will not route clean; see $stage/routability.rpt and $stage/congestion*.rpt"
}
