# ============================================================================
# eco.tcl : hold repair on the routed design at the fast corner alone
# ============================================================================

# Sign-off times each corner in a session of its own, and the register that
# it takes as the mean arrival at FF can differ from the one that the
# two-corner sessions of layout found. This stage times FF alone, as
# sign-off does, and mends what is left on the routed database.
set flow_corners {ff}
source flow/setup.tcl

read_routing_db $out_dir/route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Hold at FF on extracted wires
# ----------------------------------------------------------------------------

# Extraction reaches the timer through a SPEF
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_options
write_spef $out_dir/eco_before.spef
read_spef $out_dir/eco_before.spef
set hold_before [worst_slack -min]
set cells_before [llength [[ord::get_db_block] getInsts]]
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/eco_hold_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fillers make way for the delay cells and are placed again after. With
# nothing to mend the routed database passes on unchanged, since extraction
# drops the router's patches from the one in memory.
set mended 0
if {$hold_before >= $eco_hold_margin} {
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  file mtime $out_dir/eco.odb [clock seconds]
} else {
  remove_fillers
  repair_routed 0 $eco_hold_margin $out_dir/eco_drc.rpt
  if {[file size $out_dir/eco_drc.rpt] > 0} {
    error "eco: the router reports violations after the repair, see eco_drc.rpt"
  }
  write_db $out_dir/eco.odb
  set mended 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {$mended} {
  extract_parasitics {*}$extract_options
  write_spef $out_dir/eco_after.spef
  read_spef $out_dir/eco_after.spef
}
set report [open $out_dir/eco_timing.txt w]
puts $report "ff hold wns before [format %.2f $hold_before]"
puts $report "ff hold wns after [format %.2f [worst_slack -min]]"
puts $report "ff setup wns after [format %.2f [worst_slack -max]]"
puts $report "cells added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
puts $report "repaired $mended"
close $report
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/eco_hold_after.txt
