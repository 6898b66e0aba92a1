source flow/settings.tcl
set build $::env(FLOW_BUILD)
set stage $build/ir
file mkdir $stage
set_thread_count $thread_count

# READ
# Power is taken at the typical corner, as sign-off takes it. The SRAM views have one corner only.
set typical_lib_files [lmap lib $lib_files { string map {_SS_ _TT_} $lib }]
foreach lib $typical_lib_files {
  read_liberty $lib
}
read_db $build/cts/$design_top.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The platform leaves M8 and M9 without resistance; these values are the extraction rules', about 0.34
# and 0.36 ohm a square. Sign-off takes M7's 0.40 for both, so its drop comes out some 8% higher.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELL POWER
# The placed netlist has no workload activity yet, so the inputs toggle IR_INPUT_ACTIVITY times a cycle
# (0.1 unless set) and the tool propagates that through the logic. The result sizes the grid and is no
# sign-off figure.
set supply_volts 0.7
set input_activity [expr {[info exists ::env(IR_INPUT_ACTIVITY)] ? $::env(IR_INPUT_ACTIVITY) : 0.1}]
set_power_activity -input -activity $input_activity
report_power > $stage/power.txt
report_power

# LIMITS
set handle [open signoff/$design_top.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  error "the limits file has no ir_drop_pct"
}
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> macro_list]} {
  error "the limits file has no macro_mw"
}
set macro_mw [dict create {*}[regsub -all {[=,]} $macro_list " "]]

# SRAM POWER
set block [ord::get_db_block]
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} {
    error "macro_mw gives no power for $master"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  incr srams
}
puts "ir: power of $srams SRAMs set from macro_mw"

# FEED POINTS
# The points are the [power] sources of a sign-off configuration (FEED_POINTS, else the block's own).
set feed_file [expr {[info exists ::env(FEED_POINTS)] ? $::env(FEED_POINTS) : "signoff/$design_top.toml"}]
set handle [open $feed_file]
set feed_text [read $handle]
close $handle

set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set worst {}
foreach net {VDD VSS} volts [list $supply_volts 0] {
  if {![regexp -indices "sources\\.$net\\s*=\\s*\\\[" $feed_text start]} {
    error "$feed_file has no sources.$net"
  }
  set depth 1
  for {set end [expr {[lindex $start 1] + 1}]} {$depth && $end < [string length $feed_text]} {incr end} {
    switch -- [string index $feed_text $end] {
      "\[" { incr depth }
      "\]" { incr depth -1 }
    }
  }
  set body [string range $feed_text [lindex $start 1] $end]
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body]
  if {![llength $points]} {
    error "sources.$net in $feed_file holds no point"
  }

  set db_net [$block findNet $net]
  set boxes [dict create]
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend boxes [[$box getTechLayer] getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # The solver drops a source that covers no node of its grid. Each point is therefore moved along its
  # strap onto the nearest crossing with a strap of the same net one layer down, where the via stack
  # lands, and sign-off stretches its sources to the nearest node in the same way.
  set vsrc [open $stage/$net.vsrc w]
  foreach {-> layer_name x y} $points {
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    set x_dbu [expr {round($x * $units)}]
    set y_dbu [expr {round($y * $units)}]
    set strap {}
    foreach box [expr {[dict exists $boxes $level] ? [dict get $boxes $level] : {}}] {
      lassign $box left bottom right top
      if {$left <= $x_dbu && $x_dbu <= $right && $bottom <= $y_dbu && $y_dbu <= $top} {
        set strap $box
        break
      }
    }
    if {![llength $strap]} {
      error "$net point ($x, $y) lies on no $layer_name wire of its net"
    }

    lassign $strap left bottom right top
    set vertical [expr {$right - $left < $top - $bottom}]
    set best {}
    foreach box [expr {[dict exists $boxes [expr {$level - 1}]] ? [dict get $boxes [expr {$level - 1}]] : {}}] {
      lassign $box cross_left cross_bottom cross_right cross_top
      if {$vertical} {
        if {$cross_left > $left || $cross_right < $right} continue
        set node [list [expr {($left + $right) / 2.0}] [expr {($cross_bottom + $cross_top) / 2.0}]]
      } else {
        if {$cross_bottom > $bottom || $cross_top < $top} continue
        set node [list [expr {($cross_left + $cross_right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
      }
      set distance [expr {hypot([lindex $node 0] - $x_dbu, [lindex $node 1] - $y_dbu)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance {*}$node]
      }
    }
    if {![llength $best]} {
      error "the $layer_name strap of $net under ($x, $y) crosses no strap of its net on the layer below"
    }
    set width [expr {min($right - $left, $top - $bottom) / double($units)}]
    puts $vsrc [format "%.3f, %.3f, %.3f, %g" [expr {[lindex $best 1] / $units}] [expr {[lindex $best 2] / $units}] \
                  $width $volts]
  }
  close $vsrc
  puts "ir: $net fed at [expr {[llength $points] / 4}] points of $feed_file"

  # ANALYSIS
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $stage/$net.vsrc -voltage_file $stage/$net.voltage.csv \
    -enable_em -em_outfile $stage/$net.current.csv

  # WORST DROP
  set handle [open $stage/$net.voltage.csv]
  gets $handle header
  set columns [lmap column [split $header ,] { string trim $column }]
  set voltage_column [lsearch $columns Voltage]
  set instance_column [lsearch $columns Instance]
  if {$voltage_column < 0 || $instance_column < 0} {
    error "the voltage file of $net has no Instance or Voltage column"
  }
  set drop -1.0
  set where ""
  while {[gets $handle line] >= 0} {
    set fields [lmap field [split $line ,] { string trim $field }]
    set value [expr {abs([lindex $fields $voltage_column] - $volts)}]
    if {$value > $drop} {
      set drop $value
      set where [lindex $fields $instance_column]
    }
  }
  close $handle
  if {$where eq ""} {
    error "the voltage file of $net holds no instance pin"
  }
  lappend worst $net $drop $where
}

# SUMMARY
set report [open $stage/ir.txt w]
set over 0
foreach {net drop where} $worst {
  set pct [expr {100.0 * $drop / $supply_volts}]
  set line [format "%s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $net [expr {$drop * 1e3}] $pct $supply_volts $where]
  puts $line
  puts $report $line
  if {$pct > $limit_pct} {
    incr over
  }
}
close $report
if {$over} {
  error "$over of the supply nets drop more than $limit_pct% of the supply"
}
