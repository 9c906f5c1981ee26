# ===========================================================================
# correlate.tcl - routed timing of the flow against sign-off
# ===========================================================================

# The flow's own session: both corners, the flow's constraints and the
# routed DEF's extraction scaled per corner. Each of sign-off's worst endpoints is timed
# here by the paths of its own mode's clocks.
source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)
read_routed_parasitics $::env(PARASITICS_DIR)

set count  $::env(CORRELATION_PATHS)
set limit  $::env(CORRELATION_LIMIT)
set report [open $stage_dir/correlation.rpt w]
set misses 0

proc mode_clock {mode name} {
    if {$mode eq "shift"} {
        return [string match scan_* $name]
    }
    return [expr {![string match scan_* $name]}]
}

# Sign-off's endpoint slacks of one mode and corner, worst first
proc signoff_ends {mode corner side type} {
    set folder [glob -nocomplain -directory $::env(SIGNOFF_TIMING)/$mode -types d ${corner}_*]
    if {[llength $folder] != 1} {
        error "correlate.tcl: no sign-off timing of $mode at $corner"
    }
    set file [open [lindex $folder 0]/sta.tsv]
    set ends {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side && [lindex $fields 2] eq $type} {
            lappend ends [list [lindex $fields 5] [lindex $fields 4] [lindex $fields 6]]
        }
    }
    close $file
    if {[llength $ends] == 0} {
        error "correlate.tcl: no $type slack in sign-off timing of $mode at $corner"
    }
    return [lsort -real -index 1 $ends]
}

puts $report [format "%-5s %-5s %-4s %-62s %9s %9s %7s" mode check "#" endpoint sign-off flow diff]
foreach mode {func shift} {
    foreach {check side type corner} {setup max setup slow hold min hold fast} {
        set number 0
        foreach end [lrange [signoff_ends $mode $corner $side $type] 0 [expr {$count - 1}]] {
            lassign $end pin signoff_slack
            incr number
            set flow_slack ""
            foreach path_end [find_timing_paths -path_delay $side -corner $corner -to [get_pins $pin] \
                                  -group_path_count 10 -endpoint_path_count 1] {
                # A path from an unclocked input under a maximum delay that
                # ignores clock latency (the resets into their synchronizers)
                # has the same slack under either mode's capture clock, and
                # the flow's one session may time it against clk_core alone.
                set launch [get_property $path_end startpoint_clock]
                if {$launch ne "" && ![mode_clock $mode [get_name [get_property $path_end endpoint_clock]]]} {
                    continue
                }
                set slack [get_property $path_end slack]
                if {$flow_slack eq "" || $slack < $flow_slack} {
                    set flow_slack $slack
                }
            }
            if {$flow_slack eq ""} {
                incr misses
                puts $report [format "%-5s %-5s %4d %-62s %9.3f %9s %7s  FAIL not timed" \
                    $mode $check $number $pin $signoff_slack - -]
                continue
            }
            set difference [expr {$flow_slack - $signoff_slack}]
            set verdict ""
            if {abs($difference) > $limit} {
                incr misses
                set verdict "  FAIL"
            }
            puts $report [format "%-5s %-5s %4d %-62s %9.3f %9.3f %7.3f%s" \
                $mode $check $number $pin $signoff_slack $flow_slack $difference $verdict]
        }
    }
}
puts $report "endpoints over $limit ns apart: $misses"
close $report
if {$misses > 0} {
    error "correlate.tcl: $misses endpoints differ from sign-off by more than $limit ns"
}
