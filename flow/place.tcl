# ============================================================================
# place.tcl : global placement, scan stitching, repair and timing
# ============================================================================

source flow/setup.tcl

read_db $out_dir/floorplan.odb
read_sdc constraints/zlbp_func.sdc
source $platform/setRC.tcl
source flow/scan.tcl

set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer's own repair would buffer scan_en as a data net. It waits for
# its tree by location after stitching instead.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]
write_db $out_dir/place_global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch
scan_enable_tree

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $out_dir/place_timing.txt w]
puts $report "setup wns [worst_slack -max]"
puts $report "setup tns [total_negative_slack -max]"
puts $report "hold wns [worst_slack -min]"
close $report
report_checks -path_delay max -group_path_count 5 > $out_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/place_hold.txt
report_design_area

write_db $out_dir/place.odb
write_def $out_dir/place.def
