# ============================================================================
# zlbp_common.toml : sign-off settings of both releases of the macro
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zlbp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zlbp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros with simulation models of the project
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
reason = "scan chains are stitched after placement"

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk, and the asynchronous resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_core.u_sync.first"]
modes  = ["func"]
reason = "core reset pin, asynchronous, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_reset_ring.u_sync.first"]
modes  = ["func"]
reason = "ring reset pin, asynchronous, into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_handshake.request", "u_core_handshake.acknowledge"]
reason = "four-phase handshake between the ring and the core: request and acknowledge each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_handshake.request_address", "u_ring_handshake.request_data", "u_ring_handshake.request_write"]
reason = "request word, held from before the request rises until the acknowledge is seen, and taken by the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_handshake.acknowledge_data", "u_core_handshake.acknowledge_error"]
reason = "response word, held from before the acknowledge rises until the request falls, and taken by the ring after its synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is a port of the macro's fixed interface; scan_en alone drives the scan flip-flops and the clock gates' test enables, so the macro reads nothing of it"

# ----------------------------------------------------------------------------
# Port budgets beside the specification's
# ----------------------------------------------------------------------------

# The scan ports carry nothing in the functional mode, where the chains' ends
# get nearly the whole period. In shift the tester takes half the period.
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

# In shift the functional ports keep their functional budgets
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
