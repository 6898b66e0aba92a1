# ECO REPAIR
# The copied cone comes as synthesis built it and meets paths that release 1.0 closed with little slack.
# Before routing, the repair may rebuild its logic and spend area freely on it; by default it stops where
# 1 % of the period costs more than 1.2 % of area.
proc eco_prerouted_repair {margin} {
  set_effort high
  set_opt_config -area_per_period 20 -close_reachable 1
  repair_timing -setup -setup_margin $margin -remap
}

# On the routed design every round that gains counts, and the last misses may be closed by giving the
# clocks of late registers some skew.
proc eco_routed_repair_settings {} {
  set_effort normal
}
set eco_routed_options {-all_gains}
