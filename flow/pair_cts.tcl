# ============================================================================
# pair_cts.tcl : clock buffers to the macros, and timing reports
# ============================================================================

set flow_corners {ss ff}
source flow/pair_setup.tcl

read_db $out_dir/place.odb
read_sdc $pair_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The sinks are the two macros' clock pins, which sit at the same offset in
# identical macros, so their insertion delays from the timing views are
# equal. Each clock gets one buffer at its port on the shared edge, which
# drives both pins over branches of equal length. The tree builder's two
# levels gave 30 ps more latency, all of which comes off the output budgets.
set_wire_rc -clock -layer $clock_wire_layer
set dbu [$block getDefUnits]
foreach clock_port {clk cfg_clk} {
  set bterm [$block findBTerm $clock_port]
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {$core_inset_y + 1.0}]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
    -buffer_name ${clock_port}_root -net_name ${clock_port}_tree
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew_tree.txt

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $pair_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# No timing repair
# ----------------------------------------------------------------------------

# The pair has no register of its own, so its port budgets count from the
# clock pin, while the macros' registers see the clock about 320 ps later at
# SS. Those misses belong to the budgets, not to the pair's wires, and hold
# buffers cannot make them up. Paths across the abutment run between the
# macros' own port registers and are timed by their views.
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_reports cts
report_design_area

write_db $out_dir/cts.odb
