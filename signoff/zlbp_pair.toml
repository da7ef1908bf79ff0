# ============================================================================
# zlbp_pair.toml : sign-off configuration of the abutted pair
# ============================================================================

include = ["signoff/zlbp_pair.limits.toml", "signoff/zlbp_pair_common.toml"]
design  = "designs/zlbp_pair.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The pair is laid out on the routed macro's views, read as they are handed
# off.

[vars]
zlbp_views = "build/zlbp/views"

[files]
synth = "build/pair/synth/zlbp_pair.v"
def   = "build/pair/final.def"
gds   = "build/pair/final.gds"
