# ============================================================================
# write_layout.tcl : GDS of the routed design, by the layout tool
# ============================================================================

# Called by the final stage with cell_layouts, layout_tech, empty_cells and
# layout_file set
write_gds -tech $::layout_tech -cells $::cell_layouts -allow_empty $::empty_cells $::layout_file
