# ============================================================================
# zlbp_shift.sdc : scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period 10000.0
set cfg_clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift: every flip-flop takes its scan input and every clock gate is open,
# so only the chains and the gate enables are timed from these two pins on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set input_driver BUFx4_ASAP7_75t_R

# A tester, not a neighbour, loads the edge outputs in shift
set edge_load 10

# The tester takes half of the shift period on each side of a chain
set scan_share 0.5

source constraints/zlbp_common.sdc
