# ===========================================================================
# place_global.tcl - global placement and scan stitching
# ===========================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

source $::env(FLOW_DIR)/tie_cells.tcl

global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) \
    -timing_driven -routability_driven -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/reset_trees.tcl
source $::env(FLOW_DIR)/spare_cells.tcl

save_stage
write_verilog $::env(SCAN_NETLIST)
