# ============================================================================
# zlbp_views.sdc : functional timing for the macro's timing views
# ============================================================================

# Times in ps, capacitances in fF

# The functional mode as zlbp_func.sdc gives it, with no driving cell on the
# inputs, because the timing model would count that driver into every arc.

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

# Scan is off in the functional views
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set input_driver ""
set edge_load 4
set scan_share 0.05

source constraints/zlbp_common.sdc
