source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set reports [expr {[info exists ::env(LAYOUT_REPORTS)] ? $::env(LAYOUT_REPORTS) : "$build/report"}]
file mkdir $reports
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set_thread_count $thread_count

# READ
# A session with CORNER set times that corner alone, with its own libraries, as sign-off does. A session
# without it writes the reports from the database and the results of every corner.
set corners {SS TT FF}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ne "" && $corner ni $corners} {
  error "CORNER must be one of $corners"
}
if {[info exists ::env(LAYOUT_DB)]} {
  set database $::env(LAYOUT_DB)
} else {
  set database $build/eco/$design_top.odb
}
if {$corner ne ""} {
  set libraries [dict create SS $lib_files TT [string map {_SS_ _TT_} $lib_files] FF $fast_lib_files]
  foreach lib [dict get $libraries $corner] {
    read_liberty $lib
  }
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# REGISTER FILE PORTS
# Synthesis keeps no net of the register file's ports and moves its read multiplexers into the units that
# read it, but every register keeps its RTL name. Each port group is therefore known by the register words
# on its far side in the elaborated RTL: the cone walked back from its inputs and forward from its outputs
# to the nearest registers or macros. The walk takes wire aliases at every step, because the elaborated
# hierarchy joins a port to its parent's net by alias only.
# bank_free is R1's in the RTL, and the drains by bank serve R1 and R2 alike.
set port_groups {
  W0 {w0_*}
  W1 {w1_*}
  R0 {r0_*}
  R1 {r1_* bank_free}
  R2 {r2_*}
  R1R2 {drain_*}
}
set unused_ports {clk scan_en}
set cone_steps 100

proc run_yosys {path script} {
  set handle [open $path w]
  puts $handle $script
  close $handle
  exec yosys -q -l [file rootname $path].log -s $path
}

proc elaborate {folder} {
  global design_top macro_masters platform_dir lib_files port_groups unused_ports cone_steps
  file mkdir $folder
  set sources [exec python3 -c "import json; print(' '.join(json.load(open('design.json'))\['files'\]))"]
  set blackboxes [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
  lappend blackboxes [lindex $lib_files 0]
  set read "read_liberty -lib $blackboxes\nread_slang $sources --top %s --ignore-assertions\n"

  set script [format $read app_regfile]
  append script "select -write $folder/inputs.txt i:*\nselect -write $folder/outputs.txt o:*\n"
  run_yosys $folder/ports.ys $script
  set groups {}
  foreach direction {inputs outputs} {
    set handle [open $folder/$direction.txt]
    foreach line [split [string trim [read $handle]] \n] {
      set port [lindex [split $line /] end]
      if {$port in $unused_ports} continue
      set group control
      foreach {name patterns} $port_groups {
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            set group $name
          }
        }
      }
      dict lappend groups $group $direction $port
    }
    close $handle
  }
  foreach {name patterns} $port_groups {
    if {![dict exists $groups $name]} {
      error "no port of the register file's RTL belongs to $name"
    }
  }

  set back {$dff[D,CLK]:-$memrd_v2[CLK,EN,ARST,SRST,ADDR]}
  set ahead {$dff[Q]}
  foreach master $macro_masters {
    append back ":-$master"
    append ahead ":-$master\[rd_out,rdata_out\]"
  }
  set script [format $read $design_top]
  append script "proc\nopt_clean\n"
  dict for {group ports} $groups {
    foreach {direction walk stops side} [list inputs %ci $back up outputs %co $ahead down] {
      set wires {}
      foreach {way port} $ports {
        if {$way eq $direction} {
          lappend wires w:u_app_rf.$port
        }
      }
      if {![llength $wires]} continue
      append script "select -set cone $wires %a\n"
      for {set step 1} {$step <= $cone_steps} {incr step} {
        append script "select -set cone @cone $walk:-$stops %a\n"
        # The cone must have stopped growing well before the last step.
        if {$step == $cone_steps - 10 || $step == $cone_steps} {
          append script "select -write $folder/${group}_${side}_$step.txt @cone t:\$dff %i %x:+\$dff\[Q\] w:* %i\
                         @cone t:\$mem* %i %u @cone t:fake* %i %u\n"
        }
      }
    }
  }
  run_yosys $folder/cones.ys $script
  return [dict keys $groups]
}

proc cone_words {folder group side} {
  global cone_steps
  set lists {}
  foreach step [list [expr {$cone_steps - 10}] $cone_steps] {
    set path $folder/${group}_${side}_$step.txt
    if {![file exists $path]} {
      return {}
    }
    set handle [open $path]
    set words {}
    foreach line [split [string trim [read $handle]] \n] {
      set name [join [lrange [split $line /] 1 end] /]
      # A memory is named inside the name of its read or write cell.
      regexp {^\$mem[a-z_0-9]*\$\\?([^$]+)\$} $name -> name
      if {$name ne ""} {
        dict set words $name 1
      }
    }
    close $handle
    lappend lists [lsort [dict keys $words]]
  }
  if {[lindex $lists 0] ne [lindex $lists 1]} {
    error "the $side cone of register-file port $group still grows after $cone_steps steps"
  }
  return [lindex $lists 1]
}

# Layout instances by register word: the name up to its trailing bit indices and the $_ suffix.
proc register_words {} {
  set words {}
  foreach inst [[ord::get_db_block] getInsts] {
    set word [string map {\\[ [ \\] ]} [$inst getName]]
    if {[[$inst getMaster] isBlock] || [regexp {^(.+?)(?:\[\d+\])*\$_} $word -> word]} {
      dict lappend words $word $inst
    }
  }
  return $words
}

# A path starts at a clock pin and ends at a data pin. Scan pins belong to the chains, not to a port.
proc start_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk rclk}} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc end_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK clk rclk wclk SI SE}} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Worst slack in ps between two pin sets, with the pin at the register file's end of that path.
proc worst_path {side from to rf_end} {
  set worst none
  set where -
  if {![llength $from] || ![llength $to]} {
    return [list $worst $where]
  }
  foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [expr {$rf_end eq "start" ? [get_property $end startpoint] : [$end pin]}]]
    }
  }
  if {$worst ne "none"} {
    set worst [format %.1f $worst]
  }
  list $worst $where
}

proc worse {first second} {
  if {[lindex $first 0] eq "none" || ([lindex $second 0] ne "none" && [lindex $second 0] < [lindex $first 0])} {
    return $second
  }
  return $first
}

if {$corner ne ""} {
  # TIMING AT ONE CORNER
  # The SDC's port budgets pick their reference register when the SDC is read, so the parasitics
  # come first.
  if {![info exists ::env(LAYOUT_SPEF)] || ![file exists $::env(LAYOUT_SPEF)]} {
    error "LAYOUT_SPEF must name the SPEF of $database"
  }
  set folder $reports/$corner
  file mkdir $folder
  set groups [elaborate $folder/cones]
  read_spef $::env(LAYOUT_SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  set channel [open $folder/timing.txt w]
  puts $channel [list parasitics $::env(LAYOUT_SPEF)]
  puts $channel [format "design %.1f %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

  # Insertion delay: the rise and fall latencies are both read, and the row keeps the earliest, the
  # latest and the larger of the two skews.
  foreach clock [all_clocks] {
    with_output_to_variable text { report_clock_latency -clocks [get_name $clock] -digits 1 }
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
      lassign {none none none} earliest latest skew
    }
    puts $channel [list latency [get_name $clock] $earliest $latest $skew]
  }

  # Port paths enter the register file from the registers behind a port's inputs, and leave it for
  # those behind its outputs. A register word on the far side of several ports counts for each of
  # them, so a port's slack never leaves out a path that may be its own. Loops from the register file
  # through another unit and back are not counted.
  set words [register_words]
  set rf_registers {}
  foreach inst [$block getInsts] {
    if {[string match u_app_rf.* [$inst getName]] && [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      lappend rf_registers $inst
    }
  }
  set rf_starts [start_pins $rf_registers]
  set rf_ends [end_pins $rf_registers]
  set far {}
  set owners {}
  foreach group $groups {
    foreach side {up down} {
      dict set far $group $side [lsearch -all -inline -not [cone_words $folder/cones $group $side] u_app_rf.*]
      foreach word [dict get $far $group $side] {
        dict lappend owners $word $group
      }
    }
  }
  foreach group $groups {
    set insts {up {} down {}}
    set shared 0
    foreach side {up down} {
      foreach word [dict get $far $group $side] {
        if {![dict exists $words $word]} continue
        dict lappend insts $side {*}[dict get $words $word]
        if {[llength [lsort -unique [dict get $owners $word]]] > 1} {
          incr shared [llength [dict get $words $word]]
        }
      }
    }
    set from [start_pins [dict get $insts up]]
    set to [end_pins [dict get $insts down]]
    set row [list port $group [llength [dict get $insts up]] [llength [dict get $insts down]] $shared]
    foreach side {max min} {
      lappend row {*}[worse [worst_path $side $from [concat $rf_ends $to] end] [worst_path $side $rf_starts $to start]]
    }
    puts $channel $row
  }
  close $channel
  puts "report: $corner timed, [llength $groups] register-file ports, results in $folder/timing.txt"

} else {
  # CORNER RESULTS
  foreach name $corners {
    set path $reports/$name/timing.txt
    if {![file exists $path] || [file mtime $path] < [file mtime $database]} {
      error "$path is missing or older than $database"
    }
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
      set fields [lassign $line kind]
      switch $kind {
        parasitics { dict set parasitics $name [lindex $fields 0] }
        design { dict set design $name $fields }
        latency { dict set latency [lindex $fields 0] $name [lrange $fields 1 end] }
        port { dict set ports [lindex $fields 0] $name [lrange $fields 1 end] }
      }
    }
    close $handle
  }

  proc write_source {channel} {
    puts $channel "SOURCE"
    puts $channel "database $::database"
    foreach name $::corners {
      puts $channel "parasitics $name [dict get $::parasitics $name]"
    }
    puts $channel ""
  }

  # CLOCK TREES
  # Each tree is walked from its port through buffers, inverters and clock gates. Every other pin that
  # it reaches is a sink.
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

  set clocks [lsort [dict keys $latency]]
  set channel [open $reports/clock_trees.txt w]
  write_source $channel
  puts $channel "CLOCK TREES"
  puts $channel [format "%-12s %8s %8s %6s %7s" clock sinks buffers gates levels]
  foreach clock $clocks {
    puts $channel [format "%-12s %8d %8d %6d %7d" $clock {*}[tree_walk $clock]]
  }
  puts $channel ""
  puts $channel "INSERTION DELAY (ps)"
  puts $channel [format "%-12s %-6s %8s %8s %8s" clock corner min max skew]
  foreach clock $clocks {
    foreach name $corners {
      puts $channel [format "%-12s %-6s %8s %8s %8s" $clock $name {*}[dict get $latency $clock $name]]
    }
  }
  close $channel

  # REGISTER FILE AREA
  # The register file is every cell of its region's group, the repair buffers placed there included.
  # Its write multiplexers are the cells that drive the D pin of one of its registers.
  set rf_cells [[$block findGroup app_rf] getInsts]
  set area 0.0
  set scan_area 0.0
  set mux_area 0.0
  set scan_flops 0
  set muxes 0
  foreach inst $rf_cells {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set area [expr {$area + $size}]
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
      set scan_area [expr {$scan_area + $size}]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [lmap load [[$iterm getNet] getITerms] { if {![$load isInputSignal]} continue; set load }]
      set registers [lmap load $loads {
        if {[[$load getMTerm] getName] ne "D" || ![string match u_app_rf.* [[$load getInst] getName]]} continue
        set load
      }]
      if {[llength $registers] && [llength $registers] == [llength $loads]} {
        incr muxes
        set mux_area [expr {$mux_area + $size}]
      }
    }
  }

  # REGIONS
  # The lanes' region must abut the register file's on its west edge.
  foreach name {app_rf lanes} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      error "the database has no region $name"
    }
    set box [lindex [$region getBoundaries] 0]
    dict set boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
  }
  lassign [dict get $boxes app_rf] rf_x0 rf_y0 rf_x1 rf_y1
  lassign [dict get $boxes lanes] lanes_x0 lanes_y0 lanes_x1 lanes_y1
  set shared_edge 0.0
  if {$rf_x0 == $lanes_x1} {
    set shared_edge [expr {max(0.0, min($rf_y1, $lanes_y1) - max($rf_y0, $lanes_y0))}]
  }

  set channel [open $reports/app_rf.txt w]
  write_source $channel
  puts $channel "REGISTER FILE AREA"
  puts $channel [format "%-8s %10s %10s %10s %8s %10s" cells area_um2 scan_flops scan_pct muxes mux_pct]
  puts $channel [format "%-8d %10.2f %10d %10.1f %8d %10.1f" [llength $rf_cells] $area $scan_flops \
                   [expr {100 * $scan_area / $area}] $muxes [expr {100 * $mux_area / $area}]]
  puts $channel ""
  puts $channel "REGIONS (um)"
  puts $channel [format "%-8s %9s %9s %9s %9s" region x0 y0 x1 y1]
  dict for {name box} $boxes {
    puts $channel [format "%-8s %9.3f %9.3f %9.3f %9.3f" $name {*}$box]
  }
  puts $channel ""
  puts $channel "ABUTMENT (um)"
  puts $channel [format "%-8s %-8s %-6s %9s" region beside edge shared]
  puts $channel [format "%-8s %-8s %-6s %9.3f" app_rf lanes west $shared_edge]
  puts $channel ""
  puts $channel "REGISTER FILE PORTS (ps)"
  puts $channel [format "%-8s %5s %5s %6s %8s %8s %8s  %-44s %-44s %s" port from to shared setup_SS hold_SS hold_FF \
                   worst_setup_pin_SS worst_hold_pin_SS worst_hold_pin_FF]
  foreach group [lsort [dict keys $ports]] {
    lassign [dict get $ports $group SS] from to shared setup setup_pin hold hold_pin
    lassign [dict get $ports $group FF] - - - - - fast_hold fast_hold_pin
    puts $channel [format "%-8s %5d %5d %6d %8s %8s %8s  %-44s %-44s %s" $group $from $to $shared $setup $hold $fast_hold \
                     $setup_pin $hold_pin $fast_hold_pin]
  }
  puts $channel ""
  puts $channel "DESIGN SLACK (ps)"
  puts $channel [format "%-6s %8s %8s" corner setup hold]
  foreach name $corners {
    puts $channel [format "%-6s %8s %8s" $name {*}[dict get $design $name]]
  }
  close $channel

  puts "report: [dict size $ports] register-file ports, [llength $rf_cells] cells, [format %.1f $area] um2"
}
