# ============================================================================
# zlbp_eco.toml : sign-off configuration of release 1.1, the FLOOR_MIN ECO
# ============================================================================

include = ["signoff/zlbp.limits.toml", "signoff/zlbp_common.toml", "signoff/zlbp_eco_frozen.toml"]
design  = "designs/zlbp_eco.json"

[files]
synth = "build/eco/patch/zlbp.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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
