# ===========================================================================
# corners.tcl - views at the slow and fast corners
# ===========================================================================

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

define_corners slow fast

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Paths of the stage
# ---------------------------------------------------------------------------

set top        $::env(TOP)
set stage_dir  $::env(STAGE_DIR)
file mkdir $stage_dir
file delete $stage_dir/timing_summary.rpt

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# After the tree the constraints are read again with the clocks propagated
# and the port budgets taken from the built tree.
proc load_stage {db {tree_built 1}} {
    read_db $db
    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)
    source $::env(RC_FILE)
    set_dont_use $::env(DONT_USE)
}

proc save_stage {} {
    write_db  $::stage_dir/$::top.odb
    write_def $::stage_dir/$::top.def
}

# Worst and total negative slack by corner, and the worst hold slack
proc report_summary {file title} {
    set report [open $file a]
    puts $report "$title"
    foreach corner {slow fast} {
        set setup    [worst_slack -max -corner $corner]
        set setup_ns [total_negative_slack -max -corner $corner]
        set hold     [worst_slack -min -corner $corner]
        set hold_ns  [total_negative_slack -min -corner $corner]
        puts $report [format "  %-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" \
            $corner $setup $setup_ns $hold $hold_ns]
    }
    close $report
}

# Markers in a report of the router's checker
proc count_markers {file} {
    set markers 0
    if {[file exists $file]} {
        set drc [open $file]
        while {[gets $drc line] >= 0} {
            if {[string match "violation type*" $line]} {
                incr markers
            }
        }
        close $drc
    }
    return $markers
}
