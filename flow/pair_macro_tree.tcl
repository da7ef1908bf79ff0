# ============================================================================
# pair_macro_tree.tcl : stand-in clock tree on the placed zlbp
# ============================================================================

source flow/setup.tcl
source flow/pair_settings.tcl

read_db $macro_place_db
read_sdc constraints/zlbp_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M1-M7
set_thread_count $env(THREADS)

# Clock wires on M5, which has about a third of the platform's estimate
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew $macro_tree_skew -max_slew $macro_tree_slew
set_propagated_clock [all_clocks]
detailed_placement

estimate_parasitics -placement
report_clock_skew > $out_dir/zlbp_tree_skew.txt

write_db $out_dir/zlbp_tree.odb
