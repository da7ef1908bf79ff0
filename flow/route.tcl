# ============================================================================
# route.tcl : global route, repair, detailed route and fill
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/ports.tcl

read_routing_db $out_dir/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -congestion_report_file $out_dir/route_congestion.rpt
write_db $out_dir/route_global.odb

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $out_dir/route_global_timing.txt w]
puts_corner_slack $report wns
close $report

if {[info exists env(PNR_HOOKS)] && [file exists $env(PNR_HOOKS)/place_repair.tcl]} {
  source $env(PNR_HOOKS)/place_repair.tcl
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin
# Hold on global routes takes only clear misses, as the estimate of the
# tree still misjudges short paths, and the repair on extracted wires below
# decides the rest, the neighbour inputs' alone
unset_dont_use $hold_cells
hold_repair_skips $late_hold_groups 1
repair_timing -hold -hold_margin $hold_margin
hold_repair_skips $late_hold_groups 0
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -congestion_report_file $out_dir/route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
write_db $out_dir/route_detail.odb

# ----------------------------------------------------------------------------
# Repair on extracted wires, fill and checks
# ----------------------------------------------------------------------------

set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed $route_setup_margin $route_hold_margin $out_dir/route_drc_final.rpt

# Saved ahead of extraction, which drops the router's patches
write_db $out_dir/route.odb

# Extraction reaches the timer through a SPEF
extract_parasitics {*}$extract_options
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
write_timing_reports route
report_design_area
