# Radio-link aggregation engine, functional ECO of release 3.1: the
# specification's limits, the same as the block's
include = "signoff/lag.limits.toml"
