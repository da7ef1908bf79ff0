# ============================================================================
# zlbp_eco.toml : sign-off configuration of release 1.1, the FLOOR_MIN ECO
# ============================================================================

include = ["signoff/zlbp.limits.toml", "signoff/zlbp_eco_frozen.toml"]
design  = "designs/zlbp_eco.json"

[files]
synth = "build/eco/patch/zlbp.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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
# Release 1.0's layout, which the ECO starts from
# ----------------------------------------------------------------------------

# The ECO adds cells and moves none of release 1.0's. The cells of the
# changed cones that the new logic leaves without a load are removed.
# Its [frozen] table, with the swept gates listed by name, is written by
# eco/frozen_except.py into signoff/zlbp_eco_frozen.toml

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Committed views of release 1.1, equal to the ones just built
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.1/zlbp.lef"
built     = "build/eco/views/zlbp.lef"

[[rebuilt]]
committed = "views/1.1/zlbp_*.lib"
built     = "build/eco/views/zlbp_*.lib"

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
