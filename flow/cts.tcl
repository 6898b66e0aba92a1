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
use_extraction_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCK PINS
# Left on their nets, the SRAMs get a macro tree of their own that clocks them well ahead of the flops
# beside them. Their clock pins are taken off before the tree is built. Each then gets a buffer of its own,
# fed from the net that feeds the leaf buffer of the nearest flop that shared its clock net, so the SRAM is
# clocked with its flops; where that flop hangs straight on a clock gate, the pin gets a copy of the gate. On the leaf net itself, the 25 fF of an SRAM clock pin (two on a register file)
# slowed that leaf's edges to 80 ps at the typical corner (run r08).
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

# GATE COPIES
# Placement puts a clock gate beside its enable logic, often at one end of a unit that its registers span
# (the Q delay line's gate sat 160 um from the middle of its 5,290 registers), so its branch ended up to
# 70 ps later than the rest of the tree (run r14). Each gate with more registers than gate_copy_sinks is
# therefore copied, and every copy drives one compact group of them from the group's middle. Groups come
# from halving the registers at the median of the longer side of their box until none is over the limit,
# and until none of 2 * gate_copy_least registers or more spans more than gate_copy_span (half perimeter):
# a copy of the lanes' load words reached about 62 registers over some 75 um and clocked its nearest ones
# about 80 ps before its farthest, the earliest and latest clk pins of the block (runs r17 and r19).
# A copy takes the gate's enable, test enable and clock, and the equivalence check proves it as the same
# enable. Copies stay out of their unit's region: inside it, the tree builder made 361 copies of its own
# in place of 815, and the tree came out 24 ps wider, with 1,700 more hold buffers (run r14).
proc gate_sink_groups {sinks limit} {
  global gate_copy_span gate_copy_least
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) /
                  double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $sinks] <= $limit && ([llength $sinks] < 2 * $gate_copy_least || $span <= $gate_copy_span)} {
    return [list $sinks]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [gate_sink_groups [lrange $sorted $half end] $limit]
}

set core [$block getCoreArea]
set gate_report [open $stage/gate_copies.txt w]
set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_center $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength [gate_sink_groups $sinks $gate_copy_sinks]] == 1} continue
  set groups [gate_sink_groups $sinks $gate_copy_sinks]
  set name [$inst getName]
  set copy 0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach sink $group {
      lassign $sink iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "${name}_copy$copy"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getMTerm] eq [$output getMTerm] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set copy_net [odb::dbNet_create $block "${name}_copy${copy}_gclk"]
      $copy_net setSigType CLOCK
      [$gate findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $cx - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $cy))}]
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr copy
  }
  puts $gate_report [format "%-48s %5d registers in %2d groups" $name [llength $sinks] [llength $groups]]
}
close $gate_report
puts "cts: $gate_copies clock gate copies"
detailed_placement

# CLOCK TREE
# The tree builder may copy gates further where that pays.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew -clone_clock_gates

# LANE CLOCK CELLS
# The lanes' region and the register file's, which abut, keep cells that are not their members out, so
# legalisation put the tree's buffers and the gate copies of the lanes on the two outer edges of the pair,
# 42 um apart: 177 clock buffers stood on the lanes' west edge and 88 beyond the register file's east edge,
# and a branch crossed the lanes twice between its leaf buffer, its gate and its registers. Such branches reached their gates up to 63 ps after the earliest, and the skew at SS was 136.6 ps
# on the flow's extraction. Each clock buffer or gate whose loads lie mostly in the region, taken from the
# registers upwards, joins the region at the middle of its loads: 122.8 ps, 208 fewer hold buffers (run r22).
set lanes_group [$block findGroup lanes]
set lanes_box [lindex [[$lanes_group getRegion] getBoundaries] 0]
proc clock_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
      }
      return $loads
    }
  }
  return {}
}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
set moved {}
set lane_moves 0
for {set pass 0} {$pass < 8} {incr pass} {
  set ready {}
  dict for {name inst} $clock_cells {
    if {[dict exists $moved $name] || [$inst getGroup] ne "NULL"} continue
    set loads [clock_loads $inst]
    if {![llength $loads]} continue
    set waiting 0
    foreach load $loads {
      set load_name [[$load getInst] getName]
      if {[dict exists $clock_cells $load_name] && ![dict exists $moved $load_name] && [[$load getInst] getGroup] eq "NULL"} {
        set waiting 1
        break
      }
    }
    if {!$waiting} { lappend ready $inst }
  }
  if {![llength $ready]} break
  foreach inst $ready {
    dict set moved [$inst getName] 1
    set sx 0
    set sy 0
    set inside 0
    set loads [clock_loads $inst]
    foreach load $loads {
      lassign [pin_center $load] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      if {$x >= [$lanes_box xMin] && $x <= [$lanes_box xMax] && $y >= [$lanes_box yMin] && $y <= [$lanes_box yMax]} {
        incr inside
      }
    }
    if {2 * $inside < [llength $loads]} continue
    set master [$inst getMaster]
    set cx [expr {$sx / [llength $loads] - [$master getWidth] / 2}]
    set cy [expr {$sy / [llength $loads]}]
    set cx [expr {max([$lanes_box xMin], min([$lanes_box xMax] - [$master getWidth], $cx))}]
    set cy [expr {max([$lanes_box yMin], min([$lanes_box yMax] - [$master getHeight], $cy))}]
    $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
    $lanes_group addInst $inst
    incr lane_moves
  }
}
puts "cts: $lane_moves clock buffers and gates moved into the lanes' region"
detailed_placement

set report [open $stage/sram_clocks.txt w]
set clock_buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_buffers 0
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
  set feed $leaf
  set gate ""
  foreach driver [$leaf getITerms] {
    if {![$driver isOutputSignal]} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* $driver_master]} {
      set gate [$driver getInst]
    }
  }
  # A pin whose flops hang straight on a clock gate gets a copy of that gate: a buffer behind the gate
  # clocked the detectors' metric memories about 50 ps after their flops and after every other macro.
  if {$gate ne ""} {
    set gate_master [$gate getMaster]
    set name "clkgate_sram_[incr sram_buffers]"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach gate_pin [$gate getITerms] {
      if {[$gate_pin isOutputSignal] || [$gate_pin getNet] eq "NULL"} continue
      if {[[$gate_pin getMTerm] getSigType] in {POWER GROUND}} continue
      [$copy findITerm [[$gate_pin getMTerm] getName]] connect [$gate_pin getNet]
    }
    $copy setLocation [expr {max([[$block getCoreArea] xMin], $x - [$gate_master getWidth])}] $y
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $iterm connect $net
    set_dont_touch [get_cells $name]
    puts $report [format "%-40s %-8s by %-16s copy of %-40s beside %s, %.1f um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$gate getName] [[$nearest getInst] getName] \
      [expr {double($best) / [$block getDbUnitsPerMicron]}]]
    continue
  }
  set name "clkbuf_sram_[incr sram_buffers]"
  set buffer [odb::dbInst_create $block $clock_buffer_master $name]
  $buffer setLocation [expr {max([[$block getCoreArea] xMin], $x - [$clock_buffer_master getWidth])}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set_dont_touch [get_cells $name]
  puts $report [format "%-40s %-8s by %-16s from %-40s beside %s, %.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$feed getName] [[$nearest getInst] getName] \
    [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
close $report
puts "cts: $sram_buffers SRAM clock buffers and gate copies"

# CHAIN ORDER
# Chains were stitched by location before the tree existed, so a link often joins flops on two leaf nets
# whose arrivals differ, and each such link needs hold buffers. Each chain keeps its flops, but they are
# taken leaf by leaf: a leaf's flops run together, in their old order, and leaves follow from the latest
# clock arrival to the earliest. A link between leaves then launches no earlier than it captures. In the
# order of their first flop alone, 2,854 links crossed leaves and needed 1,341 hold buffers after global
# route; in steps of 10 ps by arrival, 915 (runs r16 and r17). Buffers that repair left on the old links
# are removed first.
proc scan_loads {net} {
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[string match BUF* $master]} {
      lappend buffers $inst
    }
  }
  list $flops $buffers
}

proc trace_chain {start_net} {
  set flops {}
  set buffers {}
  set net $start_net
  while {1} {
    set pending [list $net]
    set found {}
    while {[llength $pending] && ![llength $found]} {
      set pending [lassign $pending current]
      lassign [scan_loads $current] found chain_buffers
      if {[llength $found] > 1} {
        error "net [$current getName] reaches [llength $found] scan inputs"
      }
      if {![llength $found]} {
        foreach buffer $chain_buffers {
          lappend pending [[$buffer findITerm Y] getNet]
          lappend buffers $buffer
        }
      }
    }
    if {![llength $found]} break
    set flop [lindex $found 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  list $flops $buffers
}

proc leaf_of {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc cross_leaf_links {flops} {
  set count 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[leaf_of $previous] ne [leaf_of $next]} { incr count }
  }
  return $count
}

proc port_buffer {bterm net inst_name net_name direction} {
  global port_buffer_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer_master]
  set inst [odb::dbInst_create $block $master $inst_name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block $net_name]
  if {$direction eq "input"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered
  } else {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered
    $bterm connect $buffered
  }
  return $buffered
}

# Each leaf's clock arrival, from one of its scan flops, at the fast corner's early edge, for the chain order.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)
set leaf_arrival [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} continue
  set net [$db_pin getNet]
  if {$net eq "NULL" || [dict exists $leaf_arrival [$net getName]]} continue
  if {![string match SDF* [[[$db_pin getInst] getMaster] getName]]} continue
  dict set leaf_arrival [$net getName] [early_arrival $pin]
}

set chain_report [open $stage/chain_order.txt w]
set links_before 0
set links_after 0
set removed_buffers 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [trace_chain $in_net] flops buffers
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {![llength $flops]} {
    error "chain $chain has no flops behind scan_in\[$chain\]"
  }
  incr links_before [cross_leaf_links $flops]

  set order {}
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] $flop
  }
  # Leaves run from the latest clock arrival to the earliest, in steps of chain_arrival_step, so that a
  # link's capturing flop is clocked no later than its launching flop; within a step they keep their order.
  set ranked {}
  set position 0
  dict for {leaf members} $leaves {
    set step [expr {-int(floor([dict get $leaf_arrival $leaf] / $chain_arrival_step))}]
    lappend ranked [list $step [incr position] $leaf]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    lappend order {*}[dict get $leaves [lindex $entry 2]]
  }
  # The chain must not end on a synchroniser's first stage, so the last flop that is none moves to the end.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "chain $chain holds only synchroniser first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  incr links_after [cross_leaf_links $order]

  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $out_term disconnect
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed_buffers
      set removed 1
    }
    set buffers $kept
  }

  # Each scan port gets a buffer of its own beside its pin.
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [port_buffer $in_term $in_net "scan_in_buffer_$chain" "scan_in_buffered_$chain" input]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  port_buffer $out_term $previous "scan_out_buffer_$chain" "scan_out_buffered_$chain" output
  puts $chain_report [format "chain %2d  %5d flops  %4d leaves" $chain [llength $order] [dict size $leaves]]
}
puts $chain_report "links across leaves: $links_before before, $links_after after"
puts $chain_report "buffers removed from old links: $removed_buffers"
close $chain_report
puts "cts: links across leaves $links_before before, $links_after after; $removed_buffers chain buffers removed"

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)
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
