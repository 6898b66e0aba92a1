lassign $argv rtl_list sdc_file out_dir
source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES
read_liberty -dont_use $dont_use_cells {*}$lib_files
read_lef $tech_lef
read_lef {*}$cell_lefs
set_tie_cells -high $tie_high -low $tie_low

# RULES
# Registers keep their polarity and their names, so that equivalence and the RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Units keep their instance path in cell names (-paths below), so the floorplan can find them by prefix.
set_keep_hierarchy -all -across

# SOURCES
set sources {}
set includes {}
set list [open $rtl_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match +incdir+* $line]} {
    lappend includes -include [string range $line 8 end]
  } else {
    lappend sources $line
  }
}
close $list
read_rtl -top $design_top {*}$includes {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
# Clock gates are instantiated through the clock_gate wrapper; an always-enabled one would otherwise go.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# BUILD
# The stages only guide the equivalence proof and leave the netlist as it is. Old ones are removed first,
# since a stale stage would mislead the search.
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_results
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/$design_top.v

# EQUIVALENCE REFERENCE
write_reference -findings $out_dir/reference.txt $out_dir/reference.v
