# ===========================================================================
# eco.tcl - timing repair on the extracted routed design
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set route_args [list -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) \
                    -or_seed $::env(ROUTE_SEED)]

proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::stage_dir/$name.spef
    read_corner_parasitics $::stage_dir/$name.spef
}

# ---------------------------------------------------------------------------
# Timing before
# ---------------------------------------------------------------------------

read_extraction before
report_summary $stage_dir/timing_summary.rpt "routed, extracted, before repair"
file delete $stage_dir/hold_classes.rpt
report_hold_classes $stage_dir/hold_classes.rpt "routed, extracted, before repair" $::env(HOLD_MARGIN)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Each round repairs slew and timing on the extraction scaled as sign-off
# scales it, with new and changed nets on incremental global route, and
# then routes and extracts again.
proc timing_met {} {
    if {[sta::max_slew_violation_count] > 0} {
        return 0
    }
    foreach corner {slow fast} {
        if {[worst_slack -max -corner $corner] < $::env(SETUP_MARGIN) ||
            [worst_slack -min -corner $corner] < $::env(HOLD_MARGIN)} {
            return 0
        }
    }
    return 1
}

proc repair_round {name} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::route_args -output_drc $::stage_dir/${name}_drc.rpt -verbose 0
    read_extraction $name
    report_summary $::stage_dir/timing_summary.rpt "routed, extracted, after $name"
}

for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![timing_met]} {incr round} {
    repair_round round$round
}

# Extraction drops the router's patches, so the design is routed once more,
# which keeps every sound wire, before it is written. The reports below read
# the last extraction; the routed DEF is extracted once more after fill.
detailed_route {*}$route_args -output_drc $stage_dir/eco_drc.rpt -verbose 0
save_stage
report_hold_classes $stage_dir/hold_classes.rpt "routed, extracted, after repair" $::env(HOLD_MARGIN)
set report [open $stage_dir/timing_summary.rpt a]
puts $report "router markers after repair: [count_markers $stage_dir/eco_drc.rpt]"
close $report
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    -digits 3 >> $stage_dir/timing.rpt
