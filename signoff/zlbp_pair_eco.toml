# ============================================================================
# zlbp_pair_eco.toml : sign-off configuration of the pair on release 1.1
# ============================================================================

include = ["signoff/zlbp_pair.limits.toml", "signoff/zlbp_pair_common.toml"]
design  = "designs/zlbp_pair_eco.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Release 1.1 drops into the row closed on release 1.0's views. The pair's
# routed DEF is release 1.0's, unchanged, and only its GDS is merged again
# with the ECO's macro layout. The macro is read as release 1.1 hands it off.

[vars]
zlbp_views = "build/eco/views"

[files]
synth = "build/pair/synth/zlbp_pair.v"
def   = "build/pair/final.def"
gds   = "build/pair_eco/final.gds"
