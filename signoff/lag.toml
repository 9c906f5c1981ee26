# ===========================================================================
# lag.toml - sign-off configuration of the aggregation engine
# ===========================================================================

include = ["signoff/lag.limits.toml", "signoff/lag_common.toml"]
design  = "design.json"

[files]
synth = "build/lag/synth/lag_top.v"
def   = "build/lag/final/lag_top.def"
gds   = "build/lag/final/lag_top.gds"

# ---------------------------------------------------------------------------
# Restart runs
# ---------------------------------------------------------------------------

# The bench takes twelve runs at most, and the release's bench has twelve.
# The restart runs are a second bench of the same top and files, which
# coverage and mutants count: the restart hold's faults (design review rows
# 19, 20 and 24), three restarts, old segments in the hold's first part,
# rows 36, 38, 42 and 43, the flagged segment queued behind a stalled
# release (data and idle), the flagged segment abandoned at code 0, the
# headers with a sound check and a length over 128, the port defects
# of release 3.1, the falls to code 0 through OVERRIDEk and cark_cap at
# unequal codes, light load and a low code, the rate at codes below 255,
# the full line rate at code 255, and the warm-up after a car reset with
# the codes from OVERRIDEk.
[[extra_bench]]
top      = "lag_tb"
files    = ["tb/lag_tb_pkg.sv", "tb/lag_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=restart_far_code", "+test=restart_code_drop", "+test=restart_stall",
            "+test=restart_again", "+test=restart_old",
            "+test=restart_second", "+test=restart_cfg_reset", "+test=restart_late", "+test=skip_in_drop",
            "+test=restart_queued", "+test=restart_queued +queued=idle", "+test=restart_abandon",
            "+test=deframer_length", "+test=credit_after_reset", "+test=code_fall_cut",
            "+test=code_zero_pending", "+test=restart_stall_second", "+test=restart_car_reset",
            "+test=code_drop_install", "+test=restart_close", "+test=code_zero_store",
            "+test=restart_down_window", "+test=code_zero_override", "+test=code_zero_unequal",
            "+test=code_rate", "+test=line_rate", "+test=car_reset_override"]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Liberty views of the block, as make liberty writes them
[[rebuilt]]
committed = "views/lag_top_*.lib"
built     = "build/views/lag_top_*.lib"
