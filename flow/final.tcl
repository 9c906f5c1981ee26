# ===========================================================================
# final.tcl - fill, final checks and the routed DEF
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------

drt::check_drc -output_file $stage_dir/final_drc.rpt
set markers  [count_markers $stage_dir/final_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# Written before extraction, which drops the router's patches. The routed
# DEF is extracted and timed by the next steps.
save_stage

set report [open $stage_dir/layout.rpt w]
puts $report [format "%-28s %10s" "router markers" $markers]
puts $report [format "%-28s %10s" "antenna nets" $antennas]
close $report
