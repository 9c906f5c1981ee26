# Radio-link aggregation engine, first functional ECO: the specification's
# limits, the same as the block's
include = "signoff/lag.limits.toml"
