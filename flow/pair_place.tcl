# ============================================================================
# pair_place.tcl : port buffers, placement and repair
# ============================================================================

source flow/pair_setup.tcl

read_db $out_dir/floorplan.odb
read_sdc $pair_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abutted nets
# ----------------------------------------------------------------------------

# A net with no port and only macro pins joins two pins that touch at the
# shared edge. It must get no buffer and no wire, so it is kept from repair
# here and from the router later.
set abutted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} {
    continue
  }
  set macro_only 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macro_only 0
    }
  }
  if {$macro_only} {
    lappend abutted [$net getName]
  }
}
set_dont_touch [get_nets $abutted]
set output [open $out_dir/abutted_nets.txt w]
puts $output [join [lsort -dictionary $abutted] \n]
close $output

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer

# The test controls are held by case analysis, which buffer_ports passes by.
# Each drives both macros from the centre, and the macros' scan_en pins allow
# only 160 ps of slew, so they get the clock root's strong buffer.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $clock_buffer -net [get_nets $port] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -pad_left 1 -pad_right 1
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $out_dir/place_timing.txt w]
puts $report "setup wns [worst_slack -max]"
puts $report "setup tns [total_negative_slack -max]"
puts $report "hold wns [worst_slack -min]"
close $report
report_checks -path_delay max -group_path_count 5 > $out_dir/place_setup.txt
report_design_area

write_db $out_dir/place.odb
write_def $out_dir/place.def
