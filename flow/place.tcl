# ============================================================================
# place.tcl : global placement, scan stitching, repair and timing
# ============================================================================

source flow/setup.tcl
source flow/ports.tcl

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
# Reset pins
# ----------------------------------------------------------------------------

# A reset pin feeds its synchronizer's first stage directly, so it gets the
# buffer next to the pin that every other port has. Repair would take the
# buffer out again where timing lets it, so it is kept by dont_touch.
foreach port {rst_n cfg_rst_n} {
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets $port] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered]
  set_dont_touch $buffer
}

# ----------------------------------------------------------------------------
# Input pin buffers
# ----------------------------------------------------------------------------

# Every data input drives one buffer placed at its pin. At the west and east
# edges that holds each pin's capacitance in the timing views within the load
# that the neighbour's outputs are timed with, and at every input it puts the
# register one gate from its pin, with the buffer's delay toward the input's
# hold. Repair keeps them by dont_touch.
set block [ord::get_db_block]
set core [$block getCoreArea]
set input_buffers 0
set pin_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^([a-z_]+)\[([0-9]+)\]$} [$bterm getName] -> group bit] || $group ni $buffered_inputs} {
    continue
  }
  set net_name [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]
  set buffer [insert_buffer -buffer_cell $input_pin_buffer -net [get_nets $net_name] \
    -buffer_name ${group}_buffer_$bit -net_name ${group}_buffered_$bit]
  set_dont_touch $buffer
  set inst [sta::sta_to_db_inst $buffer]
  dict set ::pin_buffers [$inst getName] 1
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr input_buffers
}
puts "place: $input_buffers input buffers at their pins"

# ----------------------------------------------------------------------------
# Port registers at their pins
# ----------------------------------------------------------------------------

# Global placement draws a port register toward its logic: on the routed
# macro of commit 7d13cad the point record registers lay 71 um from their
# pins on the median and up to 120 um, and the wire then sets the slew and
# delay that the level above sees at the pin. Each register that serves one
# port, with the gates between, moves to its pin, and legalization and
# repair follow. An output register takes port_output_register here. Note
# that SDFHx3 has a longer clock-to-output than SDFHx1 at the load of one
# port buffer, so the setup repair after the tree sizes most of them again.
set near_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^([a-z_]+)\[} [$bterm getName] -> group] || $group ni $placed_port_groups} {
    continue
  }
  lassign [port_cells $bterm] flops gates
  if {[llength $flops] != 1} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT" && [regexp {^SDFHx[12]_} [[[lindex $flops 0] getMaster] getName]]} {
    [lindex $flops 0] swapMaster [[ord::get_db] findMaster $port_output_register]
  }
  set pin [$bterm getBBox]
  foreach inst [concat $flops $gates] {
    if {[dict exists $::pin_buffers [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
  }
  incr near_pins
}
puts "place: the registers of $near_pins ports moved to their pins"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Sizing, buffering and threshold swaps on the legal placement. Hold waits
# for the clock tree, which moves every capture edge.
estimate_parasitics -placement

# Settings that only the present layout tool knows are kept with the tools
if {[info exists env(PNR_HOOKS)] && [file exists $env(PNR_HOOKS)/place_repair.tcl]} {
  source $env(PNR_HOOKS)/place_repair.tcl
}
repair_timing -setup -setup_margin $setup_margin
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

# Utilization and the SLVT share are counted by the project's target check
# on the placed DEF, in the floorplan check
close $report
report_checks -path_delay max -group_path_count 5 > $out_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/place_hold.txt
report_design_area

write_db $out_dir/place.odb
write_def $out_dir/place.def
