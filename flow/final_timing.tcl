# ===========================================================================
# final_timing.tcl - timing of the routed design on its extraction
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)
read_routed_parasitics $::env(PARASITICS_DIR)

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

file copy -force $stage_dir/layout.rpt $stage_dir/final.rpt
set report [open $stage_dir/final.rpt a]
foreach corner {slow fast} {
    puts $report [format "%-28s %10.3f ns" "setup WNS, $corner" [worst_slack -max -corner $corner]]
    puts $report [format "%-28s %10.3f ns" "setup TNS, $corner" [total_negative_slack -max -corner $corner]]
    puts $report [format "%-28s %10.3f ns" "hold WNS, $corner" [worst_slack -min -corner $corner]]
}
close $report
