# ============================================================================
# zlbp_pair_common.sdc : ports and derates of the pair in both modes
# ============================================================================

# Sourced by each mode's file after its clocks and case analysis, which set
# clk_period, cfg_clk_period, edge_load and scan_share.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load $edge_load [get_ports {nbrw_out[*] nbre_out[*] ring_out[*]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The SRAMs sit inside the macros, whose timing views carry their derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before. The pair's registers all lie in
# the macros, and a mean arrival leaves out what their timing views hide.
# There the budgets count from a virtual clock, whose source latency is the
# arrival at the macros' clock pins plus the macro's own mean early and late
# arrival at this corner, which lies beside its timing view.
source /opt/signoff/sdc.tcl

proc register_clock {clock} {
  set macro [get_lib_cells -quiet */zlbp]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || [llength $macro] == 0} {
    return [at_mean_arrival $clock]
  }

  # One latency can't serve several corners in one session
  if {[llength $macro] > 1} {
    puts "zlbp_pair_common.sdc: several corners loaded, budgets count from the $clock pin"
    return [at_mean_arrival $clock]
  }
  set library [get_property $macro library]
  if {![regexp {^zlbp_(ss|tt|ff)$} [get_name $library] -> corner]} {
    error "macro view [get_name $library] names no corner"
  }
  source [file dirname [get_property $library filename]]/zlbp_clock_$corner.tcl

  set_propagated_clock [get_clocks $clock]
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $early]} {
    error "$clock reaches no clock pin of a macro"
  }
  set inside [dict get $zlbp_register_arrival $clock]
  set early [expr {[tcl::mathop::+ {*}$early] / [llength $early] + [dict get $inside early]}]
  set late [expr {[tcl::mathop::+ {*}$late] / [llength $late] + [dict get $inside late]}]
  set_clock_latency -source -early $early [get_clocks ${clock}_registers]
  set_clock_latency -source -late $late [get_clocks ${clock}_registers]
  return [list -clock ${clock}_registers]
}

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

set core_clock [register_clock clk]

# ADC words of all four lanes
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_start[*] adc_steer[*]}]
set_input_delay {*}$core_clock -max 280 $adc_inputs
set_input_delay {*}$core_clock -min 0 $adc_inputs

# Outer neighbour lists, the west macro's west edge and the east macro's east edge
set neighbour_inputs [get_ports {nbrw_in[*] nbre_in[*]}]
set_input_delay {*}$core_clock -max 350 $neighbour_inputs
set_input_delay {*}$core_clock -min 0 $neighbour_inputs

# The outputs hold 25 ps past the clock, so that the next pair keeps hold
# margin when the two trees are derated apart.
set neighbour_outputs [get_ports {nbrw_out[*] nbre_out[*]}]
set_output_delay {*}$core_clock -max 350 $neighbour_outputs
set_output_delay {*}$core_clock -min -25 $neighbour_outputs

# Point records
set point_outputs [get_ports {pt_valid[*] pt_data[*]}]
set_output_delay {*}$core_clock -max 350 $point_outputs
set_output_delay {*}$core_clock -min 0 $point_outputs

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

# Half of the ring period on each side of the pair
set ring_clock [register_clock cfg_clk]
set ring_budget [expr {0.5 * $cfg_clk_period}]

set_input_delay {*}$ring_clock -max $ring_budget [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in[*]}]

set_output_delay {*}$ring_clock -max $ring_budget [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min [expr {-0.0025 * $cfg_clk_period}] [get_ports {ring_out[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 35 belong to the west macro and 36 to 71 to the east one. The
# last chain of each macro holds its ring-domain flip-flops, the others the
# core's. Each side of a chain has the mode's scan_share of its clock's period.
set scan_chains [llength [get_ports {scan_in[*]}]]
set macro_chains [expr {$scan_chains / 2}]
set ring_chains [list [expr {$macro_chains - 1}] [expr {$scan_chains - 1}]]
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs "scan_in\[$chain\]"
    lappend ring_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}

set core_scan_budget [expr {$scan_share * $clk_period}]
set ring_scan_budget [expr {$scan_share * $cfg_clk_period}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_outputs]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The crossings between clk and cfg_clk lie inside the macros, with their
# synchronizers, so the pair has none of its own. The reset pins feed each
# macro's two-flop synchronizer, and the path to its first stage is bounded
# to one period of its clock with no hold check, because the pin has no
# relation to the clock.

# core reset pin to both macros' synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# core reset pin is asynchronous, so no hold check
set_false_path -hold -from [get_ports rst_n]

# ring reset pin to both macros' synchronizers
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# ring reset pin is asynchronous, so no hold check
set_false_path -hold -from [get_ports cfg_rst_n]
