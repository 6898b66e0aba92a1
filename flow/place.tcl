source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set stage $build/place
file mkdir $stage
set_thread_count $thread_count

# READ
foreach lib $lib_files {
  read_liberty $lib
}
read_db $build/scan/$design_top.odb
read_constraints $::env(FLOW_SDC)
check_constraints $async_resets
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# REPAIR
# Every data port gets a buffer of its own beside its pin. The scan ports get theirs when the chains are
# stitched, and scan_en, which is held by case analysis, gets its buffer tree from repair_design.
buffer_ports -buffer_cell $port_buffer_master
# scan_en and the reset synchronisers' outputs reach thousands of pins, so they get buffer trees here.
estimate_parasitics -placement
free_scan_enable
repair_design
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]
detailed_placement
estimate_parasitics -placement
report_wns > $stage/before_repair.txt
report_tns >> $stage/before_repair.txt
report_worst_slack -max >> $stage/before_repair.txt
report_checks -path_delay max -group_path_count 5 >> $stage/before_repair.txt
report_checks -path_delay max -group_path_count 5000 -format end -slack_max 0 > $stage/before_repair_ends.txt
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# REPORT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $stage/paths.txt
report_checks -path_delay min -group_path_count 5 > $stage/hold_paths.txt
report_wns > $stage/timing.txt
report_tns >> $stage/timing.txt
report_worst_slack -max >> $stage/timing.txt
report_worst_slack -min >> $stage/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage/timing.txt
report_design_area >> $stage/timing.txt
report_wns
report_tns
report_worst_slack -max
report_design_area

# SAVE
write_db $stage/$design_top.odb
write_def $stage/$design_top.def
write_verilog $stage/$design_top.v
