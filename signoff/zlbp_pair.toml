# ============================================================================
# zlbp_pair.toml : sign-off configuration of the abutted pair
# ============================================================================

include = "signoff/zlbp_pair.limits.toml"
design  = "designs/zlbp_pair.json"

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
# Layout
# ----------------------------------------------------------------------------

# The pair's netlist, DEF and GDS ([files]) and the zlbp macro's [[macro]]
# entry with its LEF, GDS and Liberty are added here with the pair's layout.
