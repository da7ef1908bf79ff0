# ============================================================================
# synth_pair.tcl : synthesis of zlbp_pair around the zlbp macro
# ============================================================================

# Words: the output folder, the folder of the macro's views, then the RTL
set out_dir [lindex $argv 0]
set view_dir [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set threads 4
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cells come first, since the first library sets the units. The macro
# is read from its slow view, last, as a cell like the others.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $view_dir/zlbp_ss.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The layout puts the port buffers in, so that ports joined straight to the
# macro get an assign here rather than a cell
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top zlbp_pair {*}$rtl_files
link_design zlbp_pair

synthesize

write_netlist -flat $out_dir/zlbp_pair.v
report_cell_usage > $out_dir/cells.txt
