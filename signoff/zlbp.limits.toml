# Zumbrota-LBP macro: limits from the specification's targets

kind = "block"
kit = "asap7"
cells = 180000            # ceiling: twice the planned 90,000 placed cells at LANES = 2

[limits]
ir_drop_pct = 2.0         # the macro's share of the 3% per rail; the level above has 1%

[routing]
top_layer = "M7"          # signal routing on M1 to M7
top_supply_layer = "M9"   # M8 and M9 for power

[power]
# SRAM power assumed by the specification for the static IR drop
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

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

# Throughput and latency from the testbench's FIGURE lines

[[goal]]
figure = "bench_beam_cycles"          # cycles between consecutive beams of one lane, back to back
max = 1024

[[goal]]
figure = "bench_max_latency_cycles"   # last sample at the pins to the beam's last point record
max = 3300

[[goal]]
figure = "latency_spread_cycles"      # the latency is constant over every run
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"               # outline at 66% utilization: 21,906 um2 of cells, 14,429 um2 of macros with halos, 2.16 um margins, 2:1
max = 49700
