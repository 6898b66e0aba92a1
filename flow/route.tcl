source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set stage $build/route
file mkdir $stage
set_thread_count $thread_count

# READ
foreach lib $lib_files {
  read_liberty $lib
}
read_db $build/grt/$design_top.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Fillers and decaps go in before detailed routing, so the router sees their supply pins and no later
# cell can break a spacing rule against a finished wire.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $stage/antenna.txt

# SAVE
write_db $stage/$design_top.odb
write_def $stage/$design_top.def

# PARASITICS
# The ECO stage reads these before its constraints.
write_signoff_spef $stage/$design_top.spef
