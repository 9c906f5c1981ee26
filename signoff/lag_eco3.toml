# ===========================================================================
# lag_eco3.toml - sign-off of the third ECO, the restart hold mended
# ===========================================================================

include = ["signoff/lag_eco3.limits.toml", "signoff/lag_common.toml", "signoff/lag_eco3_frozen.toml"]
design  = "build/eco3/design.json"

# The reference is the patched RTL's own synthesis, and the bench is the
# patched copy that design.json names.
[files]
synth = "build/eco3/synth/lag_top.v"
def   = "build/eco3/final/lag_top.def"
gds   = "build/eco3/final/lag_top.gds"

# ---------------------------------------------------------------------------
# Restart runs
# ---------------------------------------------------------------------------

# The release's five restart runs and the ECO's own runs, a second bench
# of the same top and files, since the bench takes twelve runs at most.
# The ECO's runs are those of design review rows 36, 38, 42 and 43, the
# flagged segment queued behind a stalled release (data and idle), and the
# flagged segment abandoned at code 0; and the headers with a sound check
# and a length over 128, which the release's bench never sent.
[[extra_bench]]
top      = "lag_tb"
files    = ["build/eco3/source/tb/lag_tb_pkg.sv", "build/eco3/source/tb/lag_tb.sv"]
inc      = ["build/eco3/source/tb"]
plusargs = ["+test=restart_far_code", "+test=restart_code_drop", "+test=restart_stall",
            "+test=restart_again", "+test=restart_old",
            "+test=restart_second", "+test=restart_cfg_reset", "+test=restart_late", "+test=skip_in_drop",
            "+test=restart_queued", "+test=restart_queued +queued=idle", "+test=restart_abandon",
            "+test=deframer_length"]

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------

# Set from the plan before the layout run: 972 patched gates and 64
# registers, 1,036 cells. Each may bring one repair or clock buffer; the
# cells removed are at most as many as the patch adds, since each removed
# gate drove logic that the patch replaces; and each patch cell changes
# the pins of at most four nets, its output and its inputs, with the
# neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 2072

[[goal]]
figure = "cells_removed"
max    = 1036

[[goal]]
figure = "nets_rerouted"
max    = 4144

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Liberty views of the ECO's layout, as make eco3-views writes them
[[rebuilt]]
committed = "views/eco3/lag_top_*.lib"
built     = "build/eco3/views/lag_top_*.lib"
