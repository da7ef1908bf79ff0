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
# Core clock ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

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
set ring_clock [at_mean_arrival cfg_clk]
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
