source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set reports $build/report
file mkdir $reports
set_thread_count $thread_count

# READ
define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
if {[info exists ::env(LAYOUT_DB)]} {
  set database $::env(LAYOUT_DB)
} else {
  set database $build/eco/$design_top.odb
}
read_db $database
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# A routed database is extracted. Guides are kept in the database only where global routing saved them.
# Without either, global routes are made here, and the report says so.
proc has_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc has_guides {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "spef $::env(LAYOUT_SPEF)"
} elseif {[has_wires]} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} elseif {[has_guides]} {
  estimate_parasitics -global_routing
  set parasitics "global routes of the database"
} else {
  global_route
  estimate_parasitics -global_routing
  set parasitics "global routes made for this report"
}

proc write_source {channel} {
  puts $channel "SOURCE"
  puts $channel "database $::database"
  puts $channel "parasitics $::parasitics"
  puts $channel ""
}

# CLOCK TREES
# Each tree is walked from its port through buffers, inverters and clock gates. Every other pin that it
# reaches is a sink.
set block [ord::get_db_block]

proc tree_walk {port} {
  set buffers 0
  set gates 0
  set sinks 0
  set levels 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    set levels [expr {max($levels, $depth)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        incr buffers
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
      } else {
        incr sinks
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {$depth + 1}]
        }
      }
    }
  }
  list $sinks $buffers $gates $levels
}

# The rise and fall latencies are both read, and the row keeps the earliest, the latest and the larger
# of the two skews.
proc insertion_delay {clock corner} {
  with_output_to_variable text { report_clock_latency -clocks $clock -scenes $corner -digits 1 }
  set earliest ""
  set latest ""
  set skew ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> low high]} {
      set earliest [expr {$earliest eq "" ? $low : min($earliest, $low)}]
      set latest [expr {$latest eq "" ? $high : max($latest, $high)}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+skew$} $line -> spread]} {
      set skew [expr {$skew eq "" ? $spread : max($skew, $spread)}]
    }
  }
  if {$earliest eq "" || $skew eq ""} {
    return {none none none}
  }
  list $earliest $latest $skew
}

set channel [open $reports/clock_trees.txt w]
write_source $channel
puts $channel "CLOCK TREES"
puts $channel [format "%-12s %8s %8s %6s %7s" clock sinks buffers gates levels]
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  puts $channel [format "%-12s %8d %8d %6d %7d" [get_name $clock] {*}[tree_walk $port]]
}
puts $channel ""
puts $channel "INSERTION DELAY (ps)"
puts $channel [format "%-12s %-6s %8s %8s %8s" clock corner min max skew]
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    puts $channel [format "%-12s %-6s %8s %8s %8s" [get_name $clock] $corner {*}[insertion_delay [get_name $clock] $corner]]
  }
}
close $channel

# REGISTER FILE
# The netlist is flat, so the register file is every cell whose name begins with u_app_rf. Synthesis gives
# the nets at its ports made-up names, so a port is known by direction and by the unit at its other end
# (in:u_sched holds every input pin that the scheduler drives). Buffers that the layout added have names
# of their own and are looked through.
proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^_\d+_$} $name]} {
    return top
  }
  return ""
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  return $net
}

proc drivers {net seen} {
  upvar 1 $seen visited
  if {[dict exists $visited $net]} {
    return {}
  }
  dict set visited $net 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    if {$unit ne ""} {
      lappend found $unit
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [signal_net $input] ne ""} {
        lappend found {*}[drivers [signal_net $input] visited]
      }
    }
  }
  return $found
}

proc loads {net seen} {
  upvar 1 $seen visited
  if {[dict exists $visited $net]} {
    return {}
  }
  dict set visited $net 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    if {$unit ne ""} {
      lappend found $unit
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [signal_net $output] ne ""} {
        lappend found {*}[loads [signal_net $output] visited]
      }
    }
  }
  return $found
}

set units [$block getDbUnitsPerMicron]
set rf_cells 0
set rf_area 0.0
set ports {}
foreach inst [$block getInsts] {
  if {[unit_of $inst] ne "u_app_rf"} continue
  set master [$inst getMaster]
  incr rf_cells
  set rf_area [expr {$rf_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    # Scan pins belong to the chains, which the layout stitched, and not to a port of the unit.
    if {$net eq "" || [[$iterm getMTerm] getName] in {SI SE}} continue
    set visited {}
    if {[$iterm isInputSignal]} {
      set side in
      set ends [drivers $net visited]
    } elseif {[$iterm isOutputSignal]} {
      set side out
      set ends [loads $net visited]
    } else {
      continue
    }
    foreach unit [lsort -unique $ends] {
      if {$unit ne "u_app_rf"} {
        dict lappend ports $side:$unit [sta::db_to_sta_pin $iterm]
      }
    }
  }
}

# Slack on a pin is that of the worst path through it, over both corners.
proc worst {pins property} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    return {none -}
  }
  list [format %.1f $worst] $where
}

set channel [open $reports/app_rf.txt w]
write_source $channel
puts $channel "REGISTER FILE AREA"
puts $channel [format "%-8s %10s" cells area_um2]
puts $channel [format "%-8d %10.2f" $rf_cells $rf_area]
puts $channel ""
puts $channel "REGISTER FILE PORTS (ps)"
puts $channel [format "%-18s %6s %8s %8s  %-40s %s" port pins setup hold worst_setup_pin worst_hold_pin]
foreach port [lsort [dict keys $ports]] {
  set pins [dict get $ports $port]
  lassign [worst $pins slack_max] setup setup_pin
  lassign [worst $pins slack_min] hold hold_pin
  puts $channel [format "%-18s %6d %8s %8s  %-40s %s" $port [llength $pins] $setup $hold $setup_pin $hold_pin]
}
close $channel

puts "report: [dict size $ports] register-file ports, $rf_cells cells, [format %.1f $rf_area] um2"
puts "report: parasitics from $parasitics"
