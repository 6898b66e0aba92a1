# CONSTRAINTS
# The flow stops on a constraint that names nothing, and on an endpoint that no constraint times.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp {STA-0366|not found} $messages]} {
    error "$sdc names objects that the design lacks"
  }
}

# An asynchronous reset has no input delay and reaches its synchroniser under set_max_delay alone, which
# OpenSTA still counts as unconstrained. Those ports, and endpoints that only they reach, are let through.
proc check_constraints {async_ports} {
  with_output_to_variable report {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set failures {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb section]} {
      if {![regexp {unconstrained endpoint|input ports? missing} $section]} {
        lappend failures $line
      }
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {input ports? missing} $section]} {
      if {$name ni $async_ports} {
        lappend failures "input $name has no delay"
      }
    } elseif {[string match "*unconstrained endpoint*" $section]} {
      set starts [get_full_name [get_fanin -to [get_pins $name] -startpoints_only]]
      if {![llength $starts] || [llength [lmap start $starts { if {$start in $async_ports} continue; set start }]]} {
        lappend failures "unconstrained endpoint $name"
      }
    }
  }
  if {[llength $failures]} {
    puts [join $failures \n]
    error "[llength $failures] gaps in the constraints"
  }
}

# SUPPLIES
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}
