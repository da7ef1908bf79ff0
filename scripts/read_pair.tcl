# ============================================================================
# read_pair.tcl : zlbp_pair netlists, parasitics and constraints
# ============================================================================

# The caller sets pair_view, and clock_tree_built where the port budgets
# count from the registers
source scripts/read_corner.tcl

if {$pair_view ni {flat model}} {
  puts "FAIL view is '$pair_view', not flat or model"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# Flat, each macro is its own netlist with its own SPEF below its instance.
# Otherwise the macro is the cell of its abstract and its Liberty timing
# model. The stages' views include the LEFs, so link_design builds the
# database, which takes read_spef -path only on a hierarchical link.
if {$pair_view eq "flat"} {
  read_verilog $env(MACRO_NETLIST)
} else {
  read_lef $env(MACRO_LEF)
  read_liberty $env(MACRO_LIB)
}
read_verilog $env(PAIR_NETLIST)
link_design -hier zlbp_pair

if {$pair_view eq "flat"} {
  foreach inst {u_west u_east} {
    read_spef -path $inst $env(MACRO_SPEF)
  }
}

# Both views need the pair's SPEF. Without it a macro's port nets end at
# its pins, the outer load is never joined, and flat output paths came out
# up to 45 ps better than the model's.
read_spef $env(PAIR_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc constraints/zlbp_pair_func.sdc
if {[info exists env(SDC)]} {
  set sdc $env(SDC)
}
read_sdc $sdc

# The pair's constraints leave the SRAMs' own derate to the macro's views,
# which carry it, so the flat view takes it from the macro's constraints
if {$pair_view eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
set_propagated_clock [all_clocks]
