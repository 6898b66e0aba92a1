source flow/settings.tcl
set build $::env(FLOW_BUILD)
set stage $build/pdn
file mkdir $stage
set_thread_count $thread_count

# READ
read_db $build/floorplan/$design_top.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and SRAMs, and an M7 to M9 mesh whose M8 and M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $grid_pitch_m7 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $grid_width_top -spacing 1.0 -pitch $grid_pitch_top -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $grid_width_top -spacing 1.0 -pitch $grid_pitch_top -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened so that the V6, V7 and V8 arrays keep the deck's cut spacing; pdngen's default
# packs them closer than the rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs' supply pins are M4 stripes; the core's M5 straps cross them and join them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECK
# The platform leaves M8 and M9 without resistance; these values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $stage/$design_top.odb
write_def $stage/$design_top.def
