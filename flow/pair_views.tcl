# ============================================================================
# pair_views.tcl : provisional zlbp views for the pair
# ============================================================================

# One corner a session, because with several corners loaded every view takes
# the slow clock-to-output
set view_corner ss
if {[info exists env(VIEW_CORNER)]} {
  set view_corner $env(VIEW_CORNER)
}
set flow_corners [list $view_corner]
source flow/setup.tcl

# The placed macro with the stand-in tree of pair_macro_tree.tcl, so that
# the clock pins show a buffered load. The clocks stay ideal: the macro's
# port budgets count from its mean register arrival, which is then zero.
read_db $out_dir/zlbp_tree.odb

# ----------------------------------------------------------------------------
# Constraints of the views
# ----------------------------------------------------------------------------

# The functional constraints without the port driver, which the model would
# count into every arc, and with the scan controls free, so that the chains
# keep their arcs for the shift mode above
set views_sdc $out_dir/zlbp_views_$view_corner.sdc
set output [open $views_sdc w]
puts $output "# Written by flow/pair_views.tcl from constraints/zlbp_func.sdc"
set input [open constraints/zlbp_func.sdc]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*set_case_analysis} $line]} {
    continue
  }
  if {[regexp {^\s*source\s+(constraints/\S+)} $line -> common]} {
    set common_input [open $common]
    foreach common_line [split [read $common_input] \n] {
      if {![regexp {^\s*set_driving_cell} $common_line]} {
        puts $output $common_line
      }
    }
    close $common_input
    continue
  }
  puts $output $line
}
close $input
close $output

read_sdc $views_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name zlbp_$view_corner -cell_name zlbp $out_dir/zlbp_$view_corner.lib

if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/zlbp.lef
}
