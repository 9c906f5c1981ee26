# ===========================================================================
# trunk_layers.tcl - clock trunk held to Metal4 and Metal5
# ===========================================================================

set_net_routing -layers Metal4-Metal5 [get_nets $trunk_nets]
