# ===========================================================================
# lag_eco2.toml - sign-off of the second ECO, the count stop
# ===========================================================================

include = ["signoff/lag_eco2.limits.toml", "signoff/lag_common.toml"]
design  = "build/eco2/design.json"

# The reference is the patched RTL's own synthesis, and the bench is the
# patched copy that design.json names.
[files]
synth = "build/eco2/synth/lag_top.v"
def   = "build/eco2/final/lag_top.def"
gds   = "build/eco2/final/lag_top.gds"

# The bench of the patched copy holds the release's twelve runs, the most
# that one bench takes. The three runs of the restart hold's faults (design
# review rows 19, 20 and 24), the run of three restarts and the run of old
# segments in the hold's first part are a second bench of the same top and
# files.
[[extra_bench]]
top      = "lag_tb"
files    = ["build/eco2/source/tb/lag_tb_pkg.sv", "build/eco2/source/tb/lag_tb.sv"]
inc      = ["build/eco2/source/tb"]
plusargs = ["+test=restart_far_code", "+test=restart_code_drop", "+test=restart_stall",
            "+test=restart_again", "+test=restart_old"]

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# Release 2.0's routed layout, which make builds from rtl/ before the ECO.
# Only metal and vias may change: the count stop is made of spare cells.
[frozen]
start  = "build/lag/final/lag_top.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only ECO of release 2.0: spare cells connected, no cell added, moved or resized"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------

# The term synthesizes to 12 cells of the spare kinds, each a spare of its
# master, so no cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets whose pins change are the term's 12 new nets, the 18 register
# outputs that it reads, the flagged-head term that loses two loads, and
# at most one tie net for each of the 12 spares, 43 in all. The router may
# move as many neighbouring wires again to make room for them.
[[goal]]
figure = "nets_rerouted"
max    = 86

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Liberty views of the ECO's layout, as make eco2-views writes them
[[rebuilt]]
committed = "views/eco2/lag_top_*.lib"
built     = "build/eco2/views/lag_top_*.lib"
