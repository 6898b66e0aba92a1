source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set stage $build/cts
file mkdir $stage
set_thread_count $thread_count

# READ
# Setup is judged at the slow corner, which comes first for its units. The fast corner is loaded beside
# it so that hold is repaired at both.
define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $build/stitch/$design_top.odb
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCK PINS
# Left on their nets, the SRAMs get a macro tree of their own that clocks them well ahead of the flops
# beside them. Their clock pins are taken off before the tree is built and each is put back on the leaf
# net of the nearest flop that shared its clock net.
set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set flops {}
    foreach sink [[$iterm getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
        lappend flops $sink
      }
    }
    if {![llength $flops]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no flop"
    }
    lappend detached $iterm $flops
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $detached] / 2}] SRAM clock pins taken off their nets"

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew

set report [open $stage/sram_clocks.txt w]
foreach {iterm flops} $detached {
  lassign [pin_center $iterm] x y
  set best ""
  foreach flop $flops {
    lassign [pin_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set leaf [$nearest getNet]
  $iterm connect $leaf
  puts $report [format "%-40s %-8s on %-40s beside %s, %.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] [[$nearest getInst] getName] \
    [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
close $report

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
file delete $stage/tree.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $stage/tree.txt
  report_clock_skew -scenes $corner -digits 1 >> $stage/tree.txt
}
report_wns > $stage/before_repair.txt
report_tns >> $stage/before_repair.txt
report_worst_slack -max >> $stage/before_repair.txt
report_worst_slack -min >> $stage/before_repair.txt
report_tns -min >> $stage/before_repair.txt

# REPAIR
# Setup repair pads hold too, so hold buffers are counted by name across both repairs.
proc hold_buffer_count {} {
  llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]
}

set earlier_hold_buffers [hold_buffer_count]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

# REPORT
estimate_parasitics -placement
set macro_pins [get_pins -of_objects [get_cells [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]] -filter "direction == input"]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $stage/paths.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $stage/hold_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -to $macro_pins -group_path_count 3 >> $stage/hold_paths_$corner.txt
}
set timing $stage/timing.txt
proc note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

report_wns > $timing
report_tns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
foreach corner {slow fast} {
  note $timing "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only >> $timing
  report_checks -path_delay min -scenes $corner -format slack_only >> $timing
  report_clock_latency -scenes $corner -digits 1 >> $timing
  report_clock_skew -scenes $corner -digits 1 >> $timing
  report_clock_skew -hold -scenes $corner -digits 1 >> $timing
}
set hold_buffers [expr {[hold_buffer_count] - $earlier_hold_buffers}]
note $timing "hold buffers: $hold_buffers"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
report_cts -out_file $stage/cts.txt
puts "cts: $hold_buffers hold buffers"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# SAVE
write_db $stage/$design_top.odb
write_def $stage/$design_top.def
write_verilog $stage/$design_top.v
