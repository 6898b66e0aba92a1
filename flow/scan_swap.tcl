source flow/settings.tcl
set build $::env(FLOW_BUILD)
set stage $build/scan
file mkdir $stage
set_thread_count $thread_count

# READ
foreach lib $lib_files {
  read_liberty $lib
}
read_db $build/pdn/$design_top.odb

# SWAP
# Each plain flop is replaced by the scan flop of the same drive, with its name, nets, place and region.
# SE joins scan_en, and SI takes the flop's own QN until the chains are stitched, so that no input floats.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  set twin [string map $scan_swap $plain]
  if {$twin eq $plain} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no scan twin $twin for [$inst getName]"
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set group [$inst getGroup]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "$name.QN"]
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $flop setOrient $orientation
    $flop setLocation $x $y
    $flop setPlacementStatus $status
  }
  dict incr swapped $plain
}
global_connect

# REPORT
set report [open $stage/swapped.txt w]
dict for {plain count} $swapped {
  puts $report [format "%-24s -> %-22s %7d" $plain [string map $scan_swap $plain] $count]
}
set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr plain_left
    puts $report "not swapped: [$inst getName] ([$master getName])"
  }
}
close $report
puts "scan: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped, $plain_left left without scan"
if {$plain_left} {
  error "$plain_left flops have no scan twin"
}

# SAVE
write_db $stage/$design_top.odb
write_def $stage/$design_top.def
write_verilog $stage/$design_top.v
