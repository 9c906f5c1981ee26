# ===========================================================================
# route_global.tcl - global route, antenna repair and timing
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)

# ---------------------------------------------------------------------------
# Capacity
# ---------------------------------------------------------------------------

# Metal2 carries most pin access, so it is kept light to spare the detailed
# router; the upper layers keep most of their tracks.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_summary $stage_dir/timing_summary.rpt "global route, before repair"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold is left to the routed repair. On global-route parasitics the repair
# put about 900 buffers on some 80 endpoints that the extracted design
# mends with about 25, so the misses are only recorded here.
file delete $stage_dir/hold_classes.rpt
report_hold_classes $stage_dir/hold_classes.rpt "global route, hold misses left to the routed repair" $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_summary $stage_dir/timing_summary.rpt "global route, after repair"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set report [open $stage_dir/timing_summary.rpt a]
puts $report "antenna nets after repair: $antennas"
close $report

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt

save_stage
