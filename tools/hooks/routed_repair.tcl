# ============================================================================
# routed_repair.tcl : layout tool's repair on extracted wires
# ============================================================================

# Called by the route and ECO stages with repair_setup_margin,
# repair_hold_margin and extract_options set. The tool's own command repairs
# on extracted parasitics, routes the changes and extracts again.
repair_routed_timing -setup_margin $::repair_setup_margin -hold_margin $::repair_hold_margin \
  -extract_args $::extract_options
