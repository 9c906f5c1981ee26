# ===========================================================================
# place_global.tcl - global placement and scan stitching
# ===========================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) \
    -timing_driven -routability_driven

source $::env(FLOW_DIR)/scan_stitch.tcl

save_stage
write_verilog $::env(SCAN_NETLIST)
