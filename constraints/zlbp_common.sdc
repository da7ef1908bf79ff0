# ============================================================================
# zlbp_common.sdc : ports, crossings and derates of both modes
# ============================================================================

# Sourced by each mode's file after its clocks and case analysis, which set
# clk_period, cfg_clk_period, input_driver, edge_load and scan_share.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views leave the driver to the level above, since a driver here
# would count into every arc of the model.
if {$input_driver ne ""} {
  set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
}

set_load 10 [all_outputs]
set_load $edge_load [get_ports {nbrw_out[*] nbre_out[*] ring_out[*]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they are derated twice as much
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_start[*] adc_steer[*]}]
set_input_delay {*}$core_clock -max 280 $adc_inputs
set_input_delay {*}$core_clock -min 0 $adc_inputs

# West and east neighbour lists
set neighbour_inputs [get_ports {nbrw_in[*] nbre_in[*]}]
set_input_delay {*}$core_clock -max 350 $neighbour_inputs
set_input_delay {*}$core_clock -min 0 $neighbour_inputs

# The outputs hold 25 ps past the clock, so that two abutted instances keep
# hold margin when their trees are derated apart. The layout's output margin
# adds to output_budget.
set output_budget 350
set neighbour_outputs [get_ports {nbrw_out[*] nbre_out[*]}]
set_output_delay {*}$core_clock -max $output_budget $neighbour_outputs
set_output_delay {*}$core_clock -min -25 $neighbour_outputs

# Point records
set point_outputs [get_ports {pt_valid[*] pt_data[*]}]
set_output_delay {*}$core_clock -max $output_budget $point_outputs
set_output_delay {*}$core_clock -min 0 $point_outputs

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

# Half of the ring period on each side of the abutment
set ring_clock [at_mean_arrival cfg_clk]
set ring_budget [expr {0.5 * $cfg_clk_period}]

set_input_delay {*}$ring_clock -max $ring_budget [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in[*]}]

set_output_delay {*}$ring_clock -max $ring_budget [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min [expr {-0.0025 * $cfg_clk_period}] [get_ports {ring_out[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The last chain holds the ring-domain flip-flops and the others the core's.
# Each side of a chain has the mode's scan_share of its clock's period.
set scan_chains [llength [get_ports {scan_in[*]}]]
set ring_chain [expr {$scan_chains - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

set core_scan_budget [expr {$scan_share * $clk_period}]
set ring_scan_budget [expr {$scan_share * $cfg_clk_period}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_clock -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_clock -min 0 [get_ports "scan_out\[$ring_chain\]"]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# Every crossing between clk and cfg_clk, and every asynchronous input, is
# listed below with its synchronizer.
#
#   From                  To                     Synchronizer
#   rst_n (pin)           clk domain reset       zlbp_reset_sync, zlbp_sync2
#   cfg_rst_n (pin)       cfg_clk domain reset   zlbp_reset_sync, zlbp_sync2
#   ring request          core handshake         u_sync_request (zlbp_sync2)
#   ring request word     core handshake         held while the request is high
#   core acknowledge      ring handshake         u_sync_acknowledge (zlbp_sync2)
#   core response word    ring handshake         held while the acknowledge is high
#
# A word held under a handshake is read at least two edges of the capturing
# clock after it was launched, and a synchronizer's first stage may take any
# value. Each crossing is bounded to one period of the capturing clock,
# counted without clock latency, and has no hold check, because the two
# clocks have no fixed phase.

# ring to core: request, address, data and operation
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# ring to core: no phase relation, so no hold check
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# core to ring: acknowledge and response word
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# core to ring: no phase relation, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# The resets are asynchronous at the pins and enter a two-flop synchronizer.
# The path to its first stage is bounded to one period of its clock and has
# no hold check, because the pin has no relation to the clock.

# The reset pins get an input delay of zero, so that their paths have a start
# that the bounds below can limit
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports cfg_rst_n]

# core reset pin to its synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# core reset pin is asynchronous, so no hold check
set_false_path -hold -from [get_ports rst_n]

# ring reset pin to its synchronizer
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# ring reset pin is asynchronous, so no hold check
set_false_path -hold -from [get_ports cfg_rst_n]
