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
