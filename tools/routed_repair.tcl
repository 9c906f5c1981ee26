# ===========================================================================
# routed_repair.tcl - routed timing repair by the router's own rounds
# ===========================================================================

repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(SETUP_MARGIN) \
    -hold_margin $::env(HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args $route_args
