# ============================================================================
# zlbp_pair_shift.sdc : scan shift mode constraints of the pair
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

# The macros' registers behind each clock pin, from which the port budgets
# count once the tree is built (zlbp_pair_common.sdc)
create_clock -name clk_registers -period $clk_period
set_clock_uncertainty -setup 20 [get_clocks clk_registers]
set_clock_uncertainty -hold 8 [get_clocks clk_registers]

# Ring clock at the macros' registers
create_clock -name cfg_clk_registers -period $cfg_clk_period
set_clock_uncertainty -setup 300 [get_clocks cfg_clk_registers]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk_registers]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift: every flip-flop in both macros takes its scan input and every clock
# gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# A tester, not a neighbour, loads the edge outputs in shift
set edge_load 10

# The tester takes half of the shift period on each side of a chain
set scan_share 0.5

source constraints/zlbp_pair_common.sdc
