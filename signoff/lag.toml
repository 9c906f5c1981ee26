# ===========================================================================
# lag.toml - sign-off configuration of the aggregation engine
# ===========================================================================

include = ["signoff/lag.limits.toml", "signoff/lag_common.toml"]
design  = "design.json"

[files]
synth = "build/lag/synth/lag_top.v"
def   = "build/lag/final/lag_top.def"
gds   = "build/lag/final/lag_top.gds"

# Liberty views of the block, as make liberty writes them
[[rebuilt]]
committed = "views/lag_top_*.lib"
built     = "build/views/lag_top_*.lib"
