source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set stage $build/floorplan
file mkdir $stage
set_thread_count $thread_count

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $build/synth/$design_top.v
link_design $design_top
read_constraints $::env(FLOW_SDC)
check_constraints $async_resets
source $platform_dir/setRC.tcl

# OUTLINE
# The die is 1.6 times as tall as it is wide. Its core holds the synthesized cells and the macros at the
# planned utilization, and the margins lie between the two, so the die's width is solved from
# (width - 2 margin) (1.6 width - 2 margin) = core area and then snapped to the site and row grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set linear [expr {2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set constant [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_width [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * $constant)) / (2.0 * $aspect_ratio)}]
set core_width [expr {$site_width * round(($die_width - 2.0 * $core_margin) / $site_width)}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set core_height [expr {$row_height * round(($aspect_ratio * $die_width - 2.0 * $core_margin) / $row_height)}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%, die %.3f x %.3f um, %.4f:1" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_height / $die_width}]]

# MACROS
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc unit_area {prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# APP BANKS
# A column flush with the east core edge, pins (on the west side of the LEF) facing the lanes. Each bank
# has a pin on every M4 track of that edge, so the banks stand apart and the nets can also come in through
# the gaps between them.
set banks [macros_of fakeram7_64x256]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_gap [expr {max(2 * $macro_halo, $bank_spacing)}]
set column_height [expr {[llength $banks] * $bank_height + ([llength $banks] - 1) * $bank_gap}]
set bank_x [expr {$core_right - $bank_width}]
set column_bottom [expr {$core_bottom + ($core_height - $column_height) / 2}]
set y $column_bottom
foreach bank $banks {
  put_macro $bank $bank_x $y R0
  set y [expr {$y + $bank_height + $bank_gap}]
}
set column_top [expr {$y - $bank_gap}]
set bank_x [expr {double([[[lindex $banks 0] getBBox] xMin]) / $dbu}]

# LANE BAND
# The register file stands next to the banks' pin edge, less a channel for hold buffers, over the height
# of the bank column. The lanes' region abuts it on the west and runs the full core height. Each width
# follows the unit's synthesized cell area at the band density.
set band_east [expr {$bank_x - $macro_halo - $pin_edge_channel}]
set rf_width [expr {[unit_area u_app_rf] / $band_density / ($column_top - $column_bottom)}]
set lanes_width [expr {[unit_area u_lanes] / $band_density / $core_height}]
set rf_west [expr {$band_east - $rf_width}]
set lanes_west [expr {$rf_west - $lanes_width}]

proc make_region {name prefix box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$prefix.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "region %s: %d cells in %.2f %.2f %.2f %.2f" $name $count {*}$box]
}

make_region app_rf u_app_rf [list $rf_west $column_bottom $band_east $column_top]
make_region lanes u_lanes [list $lanes_west $core_bottom $rf_west $core_top]

# CHECK AND EXTRINSIC MEMORIES
# One column west of the lane band, centred on the core. The check memory stands on top, mirrored so that
# its pins face east into the band; the extrinsic memory stands below with its pins facing the detectors.
set check [macros_of fakeram_256x128 *u_chk_mem*]
set extrinsic [macros_of fakeram_256x128 *u_ext_mem*]
lassign [macro_size $check] check_width check_height
lassign [macro_size $extrinsic] extrinsic_width extrinsic_height
set check_x [expr {$lanes_west - $pin_edge_channel - $macro_halo - $check_width}]
set pair_height [expr {$extrinsic_height + 2 * $macro_halo + $pin_edge_channel + $check_height}]
set pair_bottom [expr {$core_bottom + ($core_height - $pair_height) / 2}]
put_macro $extrinsic $check_x $pair_bottom R0
put_macro $check $check_x [expr {$pair_bottom + $pair_height - $check_height}] MY

# WEST BAND
# The ingest macros sit just in from the west edge beside the sample pins, pins facing east. The
# detectors' metric macros stand in a second column, pins facing east towards the extrinsic memory.
set y [expr {$core_bottom + $ingest_bottom}]
set ingest_east 0.0
foreach ring [macros_of fakeram_256x64] {
  lassign [macro_size $ring] width height
  put_macro $ring [expr {$core_left + $ingest_inset}] $y MY
  set ingest_east [expr {$core_left + $ingest_inset + $width}]
  set y [expr {$y + $height + $pin_edge_channel + 2 * $macro_halo}]
}
set ingest_top [expr {$y - $pin_edge_channel - 2 * $macro_halo}]
set metric_x [expr {$ingest_east + 2 * $macro_halo + $pin_edge_channel}]
foreach {pattern fraction} {*u_det_first* 0.25 *u_det_turbo* 0.60} {
  set metrics [macros_of fakeregfile_64x64 $pattern]
  lassign [macro_size $metrics] width height
  if {$metric_x + $width + 2 * $macro_halo + $pin_edge_channel > $check_x} {
    error "the west band is too narrow for the metric macros"
  }
  put_macro $metrics $metric_x [expr {$core_bottom + $fraction * $core_height - $height / 2}] MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# ROWS AND TAPS
# Rows are cut round every macro by the halo, which is the keep-out for standard cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# West pins follow the neighbour's bus order from the south end; north and south pins from the west end.
set pin_file [open flow/pins.csv]
set header [gets $pin_file]
set pins_by_edge [dict create]
while {[gets $pin_file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line ,] edge slot pin
  dict lappend pins_by_edge $edge [list $slot $pin]
}
close $pin_file
suppress_message PPL 70

# The sample pins spread along the ingest macros; the output streams take the rest of the west edge.
proc spread_pins {entries start span layer edge} {
  set pitch [expr {$span / [llength $entries]}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach pin $entries {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      error "pin file names $pin, which is no port of the design"
    }
    set along [expr {$start + ($index + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set placed_pins {}
dict for {edge entries} $pins_by_edge {
  set pins [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
  lappend placed_pins {*}$pins
  if {$edge eq "west"} {
    set samples [lsearch -all -inline -glob $pins smp_*]
    set streams [lsearch -all -inline -not -glob $pins smp_*]
    set sample_start [expr {$core_bottom + $pin_edge_margin}]
    spread_pins $samples $sample_start [expr {$ingest_top - $sample_start}] $pin_layer_horizontal west
    set stream_start [expr {$ingest_top + $macro_halo}]
    spread_pins $streams $stream_start [expr {$core_top - $pin_edge_margin - $stream_start}] $pin_layer_horizontal west
  } else {
    spread_pins $pins [expr {$core_left + $pin_edge_margin}] [expr {$core_width - 2 * $pin_edge_margin}] \
      $pin_layer_vertical $edge
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] is missing from the pin file"
  }
}

# CELLS BY UNIT
set unit_cells [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  set unit (top)
  foreach prefix $unit_prefixes {
    if {[regexp "(^|\\.)$prefix\\." [$inst getName]]} {
      set unit $prefix
      break
    }
  }
  dict incr unit_cells $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $stage/units.txt w]
puts $report [format "%-14s %7s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-14s %7d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-14s %7d %10.1f" total [tcl::mathop::+ {*}[dict values $unit_cells]] $cell_area]
close $report

# TIMING
# Unplaced, so wires are not counted yet.
report_checks -path_delay max -group_path_count 5 > $stage/paths.txt
report_wns > $stage/timing.txt
report_tns >> $stage/timing.txt
report_worst_slack -max >> $stage/timing.txt
report_wns
report_tns
report_worst_slack -max

# SAVE
write_db $stage/$design_top.odb
write_def $stage/$design_top.def
