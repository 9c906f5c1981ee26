# ===========================================================================
# route_detail.tcl - detailed route on Metal1 to Metal5
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

detailed_route -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) \
    -or_seed $::env(ROUTE_SEED) -output_drc $stage_dir/route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The database is written before any extraction, which would drop the
# router's patches.
save_stage

set markers  [count_markers $stage_dir/route_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

set report [open $stage_dir/route.rpt w]
puts $report [format "%-28s %10d" "router markers" $markers]
puts $report [format "%-28s %10d" "antenna nets" $antennas]
close $report
