# ===========================================================================
# lag_eco1.toml - sign-off of the first functional ECO, the TIMEOUT floor
# ===========================================================================

include = ["signoff/lag_eco1.limits.toml", "signoff/lag_common.toml"]
design  = "build/eco1/design.json"

# The reference is the patched RTL's own synthesis, and the bench is the
# patched copy that design.json names.
[files]
synth = "build/eco1/synth/lag_top.v"
def   = "build/eco1/final/lag_top.def"
gds   = "build/eco1/final/lag_top.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# Release 1.2's routed layout, which make builds from rtl/ before the ECO
[frozen]
start  = "build/lag/final/lag_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------

# The floor module synthesizes to 154 cells. The register record gives six
# of its register inputs stored inverted (five TIMEOUT bits and one
# MIN_CODE bit), so 6 inverters feed the patch and 5 more serve the readers
# of the inverted TIMEOUT bits. At most 16 gates that the register block
# shares with the readers are copied, one a bit, and at most 8 register
# outputs get a fanout buffer, so 189 cells at most are added. No start
# cell is removed. The nets whose pins change are the 16 new setting nets,
# the 24 register nets, the patch's inner nets and those of the inverters,
# copies and buffers, about 220, and the router may move as many
# neighbouring wires again to make room for them.
[[goal]]
figure = "cells_added"
max    = 189

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Liberty views of the ECO's layout, as make eco1-views writes them
[[rebuilt]]
committed = "views/eco1/lag_top_*.lib"
built     = "build/eco1/views/lag_top_*.lib"
