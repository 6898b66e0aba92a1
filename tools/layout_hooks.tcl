# LAYOUT TOOL HOOKS
# The commands of laypnr's own that the flow uses, each behind a procedure of the project's, so that the
# scripts in flow/ keep to OpenROAD's commands. flow/checks.tcl sources this file.

# Wire estimates from the extraction rules, in place of set_wire_rc and set_layer_rc alone.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# A pin's early clock arrival over the loaded corners, in the library's time unit.
proc early_arrival {pin} {
  get_property $pin arrival_min_rise
}

# 1 when the global route will route clean; the report names the tightest places.
proc routable {report} {
  check_routability -report_file $report
}

# Rounds of repair on extracted wires, each with an incremental detailed route; a round that makes
# timing worse is undone.
proc repair_extracted {rounds setup_margin hold_margin extract_args design_args route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -design_args $design_args -route_args $route_args
}

# The count of opens, shorts and wires off their pins on the routed design.
proc wiring_faults {} {
  check_wiring
}
