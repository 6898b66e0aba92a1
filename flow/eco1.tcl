source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set stage $build/eco1
file mkdir $stage
set_thread_count $thread_count

# READ
# The start is release 1.0's repaired database, as the v1.0 flow builds it.
define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $build/eco/$design_top.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
apply_cut_resistance
read_corner_spef $build/eco/$design_top.spef {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# PATCH
# The edit script creates the copied cone cells and nets and moves the changed registers' D pins onto
# them. Cells that then drive nothing are swept, repeatedly, since a dead gate can leave its fan-in dead.
remove_fillers
global_route -start_incremental
source $::env(ECO_EDIT)
set removed {}
set worklist $eco_touched_nets
while {[llength $worklist]} {
  set net [lindex $worklist end]
  set worklist [lrange $worklist 0 end-1]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr read
    }
  }
  if {$driver eq "NULL" || $read} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [$driver isDoNotTouch]} {
    continue
  }
  set used 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$other ne $net && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]])} {
        set used 1
      }
    } else {
      lappend inputs $other
    }
  }
  if {$used} {
    continue
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach other $inputs {
    lappend worklist $other
    lappend eco_touched_nets $other
  }
}
set kept_nets {}
foreach net [lsort -unique $eco_touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept_nets $net
  }
}
set eco_touched_nets $kept_nets
puts "eco1: [llength $eco_new_insts] cells added, [llength $removed] removed by the sweep"

# PLACE
# New cells start at the centre of the cells they connect to. Every cell that release 1.0 placed and the
# ECO has not changed stays locked while the others are legalized.
proc changed_insts {} {
  global block start_masters
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc legalize_changed {} {
  global block
  set movable [dict create]
  foreach inst [changed_insts] {
    dict set movable [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

foreach pass {1 2} {
  foreach inst $eco_new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_changed

# USEFUL SKEW
# A register that the new cone feeds takes its clock one buffer later where setup into it misses and its
# own outputs and hold into it have room. Release 1.0 left the arbiter's bank address registers over 450
# ps at their outputs and 50 ps of hold, against 17 to 40 ps of setup into them. Each clock leaf gets one
# buffer in front of the chosen pins, of the tree's own cell: run r12's BUFx2 drove up to nine clock pins
# of a leaf and left them at 98.6 ps of slew at TT, where the limit is 60.
set skew_buffer $clock_buffer
set skew_setup_room 80                        ;# ps, setup slack from the register
set skew_hold_room 40                         ;# ps, hold slack into the register
set skew_leaves [dict create]
foreach name [lsort -unique $eco_endpoints] {
  set d_pin [get_pins "$name/D"]
  set clock_pin [get_pins "$name/CLK"]
  set into [get_property [lindex [find_timing_paths -to $d_pin -path_delay max -scenes slow] 0] slack]
  set from [get_property [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $d_pin -path_delay min -scenes fast] 0] slack]
  if {$into < 0 && $from > $skew_setup_room && $hold > $skew_hold_room} {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend skew_leaves [$net getName] $clock_pin
  }
}
set skew_count 0
dict for {net pins} $skew_leaves {
  insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name eco1_skew -net_name eco1_skew
  incr skew_count [llength $pins]
}
puts "eco1: $skew_count registers on [dict size $skew_leaves] clock leaves take one more buffer"
legalize_changed

# PRE-ROUTE REPAIR
# The copied cone comes as synthesis built it, without the restructuring and sizing that the release flow
# gave the logic it replaces. It is repaired before routing, on estimated wires for its own nets and the
# release's extracted wires for all others, so that only the changed paths fail and only they are touched.
source tools/eco_hooks.tcl
set eco_prerouted_margin 20                  ;# ps, for the wires still to come
set eco1_rounds 5
free_scan_enable
set rules $platform_dir/rcx_patterns.rules
report_worst_slack -max > $stage/placed_timing.txt
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
eco_prerouted_repair $eco_prerouted_margin
report_worst_slack -max >> $stage/placed_timing.txt
legalize_changed
set live_nets {}
foreach inst [changed_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend live_nets $net
    }
  }
}
foreach net $eco_touched_nets {
  if {![catch {$net getName}] && [$net getSigType] eq "SIGNAL"} {
    lappend live_nets $net
  }
}
global_connect

# ROUTE
# The changed nets lose their wires and are routed again; every other wire stays.
set live_nets [lsort -unique $live_nets]
foreach net $live_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stage/drc_patch.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
write_signoff_spef $stage/patched.spef
read_corner_spef $stage/patched.spef {slow fast}

# REPAIR
# As in the release flow: rounds of repair and incremental routing on exact extraction.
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
timing_summary $stage/patched_timing.txt
eco_routed_repair_settings
repair_routed_timing -rounds $eco1_rounds -setup_margin $setup_margin -hold_margin $eco_hold_margin \
  {*}$eco_routed_options -extract_args [list -ext_model_file $rules -exact] \
  -design_args [list -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
filler_placement $eco_fill_cells
global_connect
check_placement -verbose
check_supplies

# CHANGES
set added 0
set resized 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {![dict exists $start_masters $name]} {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr added
    }
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    # The fill is taken out and put back, so a filler or decap may come back under the same name with
    # another width; that is no resizing.
    if {![string match FILLER* [dict get $start_masters $name]] && ![string match DECAP* [dict get $start_masters $name]]} {
      incr resized
    }
  }
}
set gone 0
dict for {name master} $start_masters {
  if {![dict exists $names $name] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    incr gone
  }
}
set changes [open $stage/changes.txt w]
puts $changes "cells added $added"
puts $changes "cells removed $gone"
puts $changes "cells resized $resized"
puts $changes "removed by the sweep [llength $removed]"
foreach name [lsort $removed] {
  puts $changes "swept $name"
}
close $changes

# SAVE
set wiring_faults [check_wiring]
puts "eco1: $wiring_faults wiring faults"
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
