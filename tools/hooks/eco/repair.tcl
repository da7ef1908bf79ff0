# ============================================================================
# repair.tcl : layout tool's repair of the ECO's cones
# ============================================================================

# Called by the ECO's repair stage with repair_setup_margin,
# repair_hold_margin, extract_options and held_nets set, once every cell of
# release 1.0 is dont_touch. The copied cones come from synthesis unrepaired and
# missed setup at SS by up to 112 ps; at the default price of period the
# repair left 45 ps of that, and the ends that miss most would count as met
# where they stand.
set_opt_config -close_reachable 0 -area_per_period 30
repair_routed_timing -setup_margin $::repair_setup_margin -hold_margin $::repair_hold_margin \
  -extract_args $::extract_options -route_args [list -first_nets $::held_nets] -all_gains -more_rounds
