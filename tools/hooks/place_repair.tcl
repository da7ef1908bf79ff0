# ============================================================================
# place_repair.tcl : layout tool settings for setup repair at placement
# ============================================================================

# The repair otherwise stops after its first pass when the worst end looks
# out of reach, as the ghost judge's did at -101 ps, and placement then ends
# at -79 ps.
set_opt_config -close_reachable 1
