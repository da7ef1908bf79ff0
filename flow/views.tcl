# ============================================================================
# views.tcl : timing view of one corner, and the abstract
# ============================================================================

# One session writes one corner's Liberty. With several corners loaded, the
# fast view would take the slow clock-to-output and hide hold at the top.
set view_corner $env(VIEW_CORNER)
set flow_corners [list $view_corner]
source flow/setup.tcl

set view_dir $out_dir/views
file mkdir $view_dir

read_db $out_dir/final.odb
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/zlbp_views.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name zlbp_$view_corner -cell_name zlbp $view_dir/zlbp_$view_corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Shapes keep their drawn size. A merge of even one step filled the gaps
# between the wires of neighbouring edge pins, and the pins then took in the
# metal of another net, which the level above wired to as their own.
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_factor $abstract_bloat -edge_detail $abstract_edge_detail $view_dir/zlbp.lef
  source flow/abstract_pins.tcl
}
