# ============================================================================
# handoff_sdc.tcl : constraints of one mode for the hand-off
# ============================================================================

# The reference pins of the port budgets are found on the built tree, so the
# written file names the register that each budget counts from
set flow_corners {ss}
source flow/setup.tcl

set mode $env(MODE)
read_db $out_dir/final.odb
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/zlbp_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out_dir/views/zlbp_$mode.sdc
