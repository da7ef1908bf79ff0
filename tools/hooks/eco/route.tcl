# ============================================================================
# route.tcl : layout tool's detailed route of the ECO's patch
# ============================================================================

# Called by the ECO's patch stage with held_nets and route_drc_file set.
# Held nets are routed first and give way last, and without timing the
# router keeps other wires off them; the new cones are timed and repaired
# in the next stage.
detailed_route -output_drc $::route_drc_file -verbose 1 -no_timing -first_nets $::held_nets
