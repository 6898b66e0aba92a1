source flow/settings.tcl
set build $::env(FLOW_BUILD)
set stage $build/stitch
file mkdir $stage
set_thread_count $thread_count

# READ
foreach lib $lib_files {
  read_liberty $lib
}
read_db $build/place/$design_top.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back through clock gates and buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan flop [$inst getName] has no clock port behind its CLK pin"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}
dict for {port members} $flops {
  puts "scan: [llength $members] flops on $port"
}

# CHAINS
# The core's flops are cut into vertical stripes of equal count, one a chain, west to east as the scan
# pins stand on the south edge. Each chain runs north along the west half of its stripe and back south
# along the east half, so that it starts and ends near its pins.
proc order_stripe {members} {
  set members [lsort -real -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set up [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $members $half end]]
  return [concat $up $down]
}

set chains [dict create]
foreach port [dict keys $flops] {
  if {$port ni [list $scan_core_clock $scan_axi_clock]} {
    error "scan flops on $port, which has no chain"
  }
}
set core_flops [lsort -real -index 0 [dict get $flops $scan_core_clock]]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  dict set chains $chain [order_stripe $stripe]
}
dict set chains $scan_chain_axi [order_stripe [dict get $flops $scan_axi_clock]]

# STITCH
# SI of each flop takes the QN net of the one before it, and the last QN drives scan_out. A chain never
# ends on a synchroniser's first stage, whose output is still settling.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $stage/chains.txt w]
dict for {chain members} $chains {
  set insts [lmap member $members { lindex $member 2 }]
  for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $insts $index] getName]]} break
  }
  if {$index < 0} {
    error "chain $chain holds only synchroniser first stages"
  }
  set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old
  }
  puts $report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $report

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
report_wns
report_tns

# SAVE
write_db $stage/$design_top.odb
write_def $stage/$design_top.def
write_verilog $stage/$design_top.v
