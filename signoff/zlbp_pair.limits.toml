# Two abutted Zumbrota-LBP macros: limits from the specification's targets

kind = "block"
kit = "asap7"
cells = 2000              # ceiling: twice the pair's own estimate of 1,000 port and clock buffers

[limits]
ir_drop_pct = 1.0         # the share of the 3% per rail left to the level above the macro

[routing]
top_layer = "M7"          # signal routing on M1 to M7
top_supply_layer = "M9"   # M8 and M9 for power

# Clocks: 1.44 GHz core, 100 MHz ring, 100 MHz scan shift

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6944
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets in the functional mode

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "nbr*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [-0.025, 0.350]   # 25 ps of hold after the clock, for OCV across the abutment
load_ff = 4

[[timing.port]]
name = "pt_*"
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [-0.25, 50.0]    # 25 ps of hold after the clock, for OCV across the abutment
load_ff = 4

# Drivers and loads of every port

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
