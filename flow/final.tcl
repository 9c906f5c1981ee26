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

# Written before extraction, which drops the router's patches
save_stage

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top.spef
read_corner_parasitics $stage_dir/$top.spef
report_summary $stage_dir/timing_summary.rpt "final, extracted"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt

# scan_en, which both sign-off modes hold constant, timed against scan_clk
# as the flow's constraints give it
set report [open $stage_dir/scan_en.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner]
        puts $report [format "%-6s %-4s %8.3f ns" $corner $delay [get_property [lindex $paths 0] slack]]
    }
}
close $report

set report [open $stage_dir/final.rpt w]
puts $report [format "%-28s %10s" "router markers" $markers]
puts $report [format "%-28s %10s" "antenna nets" $antennas]
foreach corner {slow fast} {
    puts $report [format "%-28s %10.3f ns" "setup WNS, $corner" [worst_slack -max -corner $corner]]
    puts $report [format "%-28s %10.3f ns" "setup TNS, $corner" [total_negative_slack -max -corner $corner]]
    puts $report [format "%-28s %10.3f ns" "hold WNS, $corner" [worst_slack -min -corner $corner]]
}
close $report
