# ============================================================================
# check_route.tcl : routed macro against the integration bars
# ============================================================================

# Fails on an unplaced or illegal cell or macro, an unconnected supply pin, an
# open or unrouted net, a router violation, an unclocked register, an
# unconstrained end, and negative setup or hold slack at SS or FF on the
# extracted wires of the functional mode.

set flow_corners {ss ff}
source flow/setup.tcl

read_db $env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/zlbp_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $env(CHECK_SPEF)

check_run -last {placement power_grid routed route_violations antennas clocked timed setup hold limits}
