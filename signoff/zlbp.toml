# ============================================================================
# zlbp.toml : sign-off configuration of the zlbp macro
# ============================================================================

include = "signoff/zlbp.limits.toml"
design  = "design.json"

[files]
synth = "build/zlbp/synth/zlbp.v"
def   = "build/zlbp/final.def"
gds   = "build/zlbp/final.gds"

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
