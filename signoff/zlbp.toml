# ============================================================================
# zlbp.toml : sign-off configuration of the zlbp macro
# ============================================================================

include = ["signoff/zlbp.limits.toml", "signoff/zlbp_common.toml"]
design  = "design.json"

[files]
synth = "build/zlbp/synth/zlbp.v"
def   = "build/zlbp/final.def"
gds   = "build/zlbp/final.gds"

# ----------------------------------------------------------------------------
# Committed views, equal to the ones just built
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/zlbp.lef"
built     = "build/zlbp/views/zlbp.lef"

[[rebuilt]]
committed = "views/zlbp_*.lib"
built     = "build/zlbp/views/zlbp_*.lib"
