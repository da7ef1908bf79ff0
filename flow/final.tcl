# ============================================================================
# final.tcl : extraction, hand-off netlist, DEF, SDC, SPEF and GDS
# ============================================================================

source flow/setup.tcl

read_db $out_dir/eco.odb
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set ::clock_tree_built 1
read_sdc constraints/zlbp_func.sdc
set_propagated_clock [all_clocks]
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Netlist, DEF and constraints
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches. Taps, fill
# and decaps have no function and stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/final.v
write_def $out_dir/final.def
write_sdc $out_dir/final.sdc
write_db $out_dir/final.odb

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The SRAMs have no layout in the kit, so their cells stay empty
set cell_layouts [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
set layout_tech $platform/KLayout/asap7.lyt
set empty_cells {^(fakeram.*|fakeregfile.*)$}
set layout_file $out_dir/final.gds
run_hook write_layout
