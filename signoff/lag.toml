# ===========================================================================
# lag.toml - sign-off configuration of the aggregation engine
# ===========================================================================

include = "signoff/lag.limits.toml"
design  = "design.json"

[files]
synth = "build/lag/synth/lag_top.v"
def   = "build/lag/final/lag_top.def"
gds   = "build/lag/final/lag_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
