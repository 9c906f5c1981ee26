# ===========================================================================
# place_detail.tcl - repair, detailed placement and placed timing
# ===========================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# 5% on-chip variation on cells and nets, whatever the SDC holds
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

# The one-port SRAM's view gives its read data outputs a capacitance limit
# of 6.4e-14 pF (0.064 pF in the two-port view), which no net meets. Repair
# would put a buffer behind each of the 256 outputs that mends nothing, so
# these short nets to the read registers are kept out of repair.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [list [[$iterm getNet] getName]]
        }
    }
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt

# Standard cells as placed, the count that the specification's size refers
# to: logic, flops and the placement's buffers, before the clock tree and
# hold repair, without fill and macros
set placed_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        incr placed_cells
    }
}
set report [open $stage_dir/area.rpt a]
puts $report "Standard cells as placed: $placed_cells"
close $report

# Worst and total negative slack, and the worst path, for each capturing
# clock
foreach clock [all_clocks] {
    set wns([get_name $clock]) 1e30
    set tns([get_name $clock]) 0.0
    set ends([get_name $clock]) 0
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL"} {
        continue
    }
    set name  [get_name $clock]
    set slack [expr {[$path_end slack] * 1e9}]
    incr ends($name)
    if {$slack < $wns($name)} {
        set wns($name) $slack
        set worst_path($name) [list [get_full_name [get_property $path_end startpoint]] \
                               [get_full_name [get_property $path_end endpoint]]]
    }
    if {$slack < 0} {
        set tns($name) [expr {$tns($name) + $slack}]
    }
}
set summary [open $stage_dir/timing_summary.rpt w]
puts $summary [format "%-14s %10s %12s %10s  %s" clock "WNS (ns)" "TNS (ns)" endpoints "worst path"]
foreach name [lsort [array names wns]] {
    if {$ends($name) > 0} {
        puts $summary [format "%-14s %10.3f %12.3f %10d  %s -> %s" $name $wns($name) $tns($name) \
            $ends($name) {*}$worst_path($name)]
    }
}
close $summary

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Static drop at a toggle rate of 0.1 on every net. The clock roots drive
# their whole domain until the tree is built, so the drop beside them is
# high here and says nothing of the grid.
set_power_activity -global -activity 0.1
report_power > $stage_dir/power.rpt
set supply 1.08
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $stage_dir/ir.rpt w]
puts $report [format "%-4s %9s %9s %9s  %s" net "p99.9 %" "worst %" "pins" "worst pins"]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $stage_dir/ir_$net.csv
    set drops {}
    set csv [open $stage_dir/ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields 5]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        lappend drops [list [expr {100.0 * $drop / $supply}] [lindex $fields 0]]
    }
    close $csv
    set drops [lsort -real -decreasing -index 0 $drops]
    set percentile [lindex $drops [expr {[llength $drops] / 1000}] 0]
    set worst {}
    foreach entry [lrange $drops 0 2] {
        lappend worst [lindex $entry 1]
    }
    puts $report [format "%-4s %9.3f %9.3f %9d  %s" $net $percentile [lindex $drops 0 0] \
        [llength $drops] [join $worst ", "]]
}
close $report

save_stage
