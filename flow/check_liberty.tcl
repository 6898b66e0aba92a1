source flow/settings.tcl
source flow/views_corners.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set corner $::env(CHECK_CORNER)
set_thread_count $::env(VIEW_THREADS)

# READ
# The flat side is the hand-off netlist with its parasitics, the model side a top that holds the block
# as one Liberty cell on its abstract.
read_lef $tech_lef
if {$::env(CHECK_SIDE) eq "flat"} {
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $views/$design_top.v
  link_design $design_top
  read_spef $views/${design_top}_$corner.spef
} else {
  read_lef $views/$design_top.lef
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${design_top}_model_top
}

# CONSTRAINTS
# The model's arcs hold the block's clock tree, so port delays count from the clock's edge at its port
# on both sides. The SDC is read before the tree counts as built, and clocks are propagated after.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The router's timer leaves the SDC's global cell derates off a Liberty model, and the model's
# clock-to-output arcs are written without them. Each global cell derate is given to the model's cell
# by name, as the integrator must do in this tool.
if {$::env(CHECK_SIDE) ne "flat"} {
  set source [open $::env(VIEW_SDC)]
  set derates 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_timing_derate\s+[^\[;#]*-cell_delay[^\[;#]*$} $line]} {
      eval [string trim $line] [list [get_lib_cells */$design_top]]
      incr derates
    }
  }
  close $source
  puts "check_liberty: $derates global cell derates put on the model"
}

# PORT SLACKS
set out [open $::env(CHECK_OUT) w]
puts $out "port direction setup hold"
foreach port [concat [all_inputs] [all_outputs]] {
  puts $out [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
