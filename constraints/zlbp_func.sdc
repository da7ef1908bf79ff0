# ============================================================================
# zlbp_func.sdc : functional mode constraints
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

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan is off in this mode. Holding both controls low times the functional
# paths through the scan multiplexers and the clock gates' functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set input_driver BUFx4_ASAP7_75t_R

# The abutted neighbour's input is the load of the edge outputs
set edge_load 4

# Scan ports carry nothing here, so chain ends get nearly the whole period
set scan_share 0.05

source constraints/zlbp_common.sdc
