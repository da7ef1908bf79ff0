# ============================================================================
# zlbp_pair_common.toml : sign-off settings of the pair on either release
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zlbp_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zlbp_pair_shift.sdc"]

# ----------------------------------------------------------------------------
# SRAMs inside both macros, with simulation models of the project
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "each macro's chains are stitched at its own layout and reach the pair's scan ports"

# ----------------------------------------------------------------------------
# Reset pins into both macros
# ----------------------------------------------------------------------------

# The raw pins reach only the macros' reset pins, through the pair's port
# buffers. The two-flop synchronizers behind them lie inside each macro, where
# the macro's own crossings check proves them as reset schemes. The reset
# scheme here would ask for flip-flops at the macros' pins, so these entries
# rest on their reasons.

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_west.rst_n", "u_east.rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous, into each macro's core reset synchronizer (u_reset_core.u_sync), proved at the macro's level"

[[crossing]]
scheme = "other"
from   = ["cfg_rst_n"]
to     = ["u_west.cfg_rst_n", "u_east.cfg_rst_n"]
modes  = ["func"]
reason = "ring reset pin, asynchronous, into each macro's ring reset synchronizer (u_reset_ring.u_sync), proved at the macro's level"

# In shift every flip-flop of both macros takes its scan input, the
# synchronizers' first stages too, so the reset pins are captured nowhere.

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
to     = ["u_west.rst_n", "u_east.rst_n", "u_west.cfg_rst_n", "u_east.cfg_rst_n"]
modes  = ["shift"]
reason = "reset pins into the macros in shift, where each synchronizer's first stage is a scan flip-flop that takes its scan input"

# ----------------------------------------------------------------------------
# The macro and the port budgets
# ----------------------------------------------------------------------------

[[macro]]
name = "zlbp"
lef  = "$zlbp_views/zlbp.lef"
gds  = "$zlbp_views/zlbp.gds"
lib  = { slow = "$zlbp_views/zlbp_ss.lib", typical = "$zlbp_views/zlbp_tt.lib", fast = "$zlbp_views/zlbp_ff.lib" }

# The virtual clocks at the macros' registers, from which the port budgets
# count once the tree is built, carry the period and uncertainty of the
# clocks they stand for

[[timing.clock]]
name           = "clk_registers"
modes          = ["func"]
period_ns      = 0.6944
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "cfg_clk_registers"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk_registers"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "cfg_clk_registers"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets beside the specification's, as the macro's configuration has
# them. The scan ports carry nothing in the functional mode, where the
# chains' ends get nearly the whole period, and in shift the tester takes
# half the period. In shift the functional ports keep their budgets.

[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0.0, 5.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0.0, 5.0]

[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "adc_*"
modes      = ["shift"]
input_ns   = [0.0, 0.280]

[[timing.port]]
name       = "nbr*"
modes      = ["shift"]
input_ns   = [0.0, 0.350]
output_ns  = [-0.025, 0.350]

[[timing.port]]
name       = "pt_*"
modes      = ["shift"]
output_ns  = [0.0, 0.350]

[[timing.port]]
name       = "ring_*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [-0.25, 50.0]
