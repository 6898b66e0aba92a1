source tools/layout_hooks.tcl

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

# PARASITICS
# Routed wires are extracted the way sign-off extracts them: one model of the platform's rules and the
# platform's resistance for every cut. The timer sees an extraction only through a SPEF, which is then read
# for each corner. The constraints are read again after it, because the port budgets take a reference
# register at the mean clock arrival when they are read, and without wires that choice is off by tens of ps.
proc apply_cut_resistance {} {
  global cut_resistance
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Estimates on placed and globally routed wires come from the same rules and cut resistances, so that the
# tree is balanced, and hold repaired, on what extraction will find. On the platform's wire values alone the
# lanes' load words ended up about 50 ps ahead of the rest of the tree once routed, and global route added
# 2,852 hold buffers to the 3,962 of the clock-tree stage (runs r15 and r16); on the rules, with the chain
# order and the SRAM gate copies of flow/cts.tcl, it added 1,789 to 3,375 (run r17).
proc use_extraction_estimates {} {
  global platform_dir
  apply_cut_resistance
  estimate_from_rules $platform_dir/rcx_patterns.rules
}

proc write_signoff_spef {spef} {
  global platform_dir
  apply_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

proc read_corner_spef {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_constraints $::env(FLOW_SDC)
}

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so the timer carries no slew on its buffer tree, while sign-off
# still holds every pin of that tree to the slew limit (368 ps against 320 at SS in run r09). Repairs run
# with the enable free, so that they size its tree.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}
