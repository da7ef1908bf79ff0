# ============================================================================
# zlbp_flow.sdc : functional timing with the scan controls free, for layout
# ============================================================================

# Times in ps, capacitances in fF

# The layout stages time the functional mode with scan_en and test_mode left
# free, so that the scan paths between flip-flops get hold repair too. The
# sign-off modes hold both by case analysis.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period 694.4
set cfg_clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set input_driver BUFx4_ASAP7_75t_R

set edge_load 4
set scan_share 0.05

source constraints/zlbp_common.sdc

# ----------------------------------------------------------------------------
# Hold margin at the inputs
# ----------------------------------------------------------------------------

# Layout times both corners in one session, where the register nearest the
# mean arrival, and so each input's reference, differs from the one that
# sign-off finds at the fast corner alone. On the shortest input paths that
# moved hold by 5.3 ps at FF, so the inputs are repaired against a minimum
# arrival this much earlier than the specification's.
set input_hold_margin 6
set_input_delay {*}$core_clock -min -$input_hold_margin [concat $adc_inputs $neighbour_inputs [get_ports $core_scan_inputs]]
set_input_delay {*}$ring_clock -min -$input_hold_margin [get_ports "ring_in\[*\] scan_in\[$ring_chain\]"]
