# Radio-link aggregation engine, metal-only ECO of release 2.1: the
# specification's limits, the same as the block's
include = "signoff/lag.limits.toml"
