# ============================================================================
# zlbp_pair_func.sdc : functional mode constraints of the pair
# ============================================================================

# Times in ps, capacitances in fF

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

# Scan is off in this mode. Holding both controls low times the functional
# paths through the macros' scan multiplexers and clock gates.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The next pair's input is the load of the edge outputs
set edge_load 4

# Scan ports carry nothing here, so chain ends get nearly the whole period
set scan_share 0.05

source constraints/zlbp_pair_common.sdc
