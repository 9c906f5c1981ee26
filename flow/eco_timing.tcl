# ===========================================================================
# eco_timing.tcl - routed timing per mode and corner, as sign-off
# ===========================================================================

# Sourced, it gives the procedures below. Run with ECO_TIMING_SESSION set
# ("mode corner"), it times one mode at one corner and exits; that is how
# time_like_signoff starts its sessions.

set eco_timing_script [file normalize [info script]]
set eco_timing_root   [file dirname [file dirname $eco_timing_script]]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Cut resistances (ohms a cut) of the technology LEF
proc lef_cut_resistances {lef} {
    set file [open $lef]
    set layer ""
    set type  ""
    set cuts  {}
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*(\S+)\s*([^\s;]*)} $line -> keyword value]} {
            continue
        }
        switch -- $keyword {
            LAYER      { set layer $value; set type "" }
            TYPE       { set type $value }
            RESISTANCE { if {$type eq "CUT"} { dict set cuts $layer $value } }
            END        { if {$value eq $layer} { set layer "" } }
        }
    }
    close $file
    if {[dict size $cuts] == 0} {
        error "eco_timing.tcl: no cut resistance in $lef"
    }
    return $cuts
}

# The platform's RC file sets each via layer to a tenth of the LEF's
# resistance (2 ohms a cut on Via1 to Via4), and extraction takes the value
# from the database. The LEF's values are put back first, as sign-off does,
# or clock nets lose up to three quarters of their resistance.
proc extract_like_signoff {spef} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

# ---------------------------------------------------------------------------
# One mode at one corner
# ---------------------------------------------------------------------------

proc load_corner {layout corner} {
    foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
        read_liberty $lib
    }
    if {[file extension $layout] eq ".def"} {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
        read_def $layout
    } else {
        read_db $layout
    }
}

# The SPEF is read before the constraints, since their port budgets take
# the mean clock arrival, and again after them, since a load set after an
# arrival is asked for reaches the timer only with a new read.
proc constrain_mode {mode spef} {
    read_spef $spef
    set ::clock_tree_built 1
    set here [pwd]
    cd $::eco_timing_root
    uplevel #0 [list source constraints/$mode.sdc]
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # The timer's own settings, where it reads some arcs unlike sign-off
    if {[info exists ::env(ECO_TIMING_HOOK)] && $::env(ECO_TIMING_HOOK) ne ""} {
        source $::env(ECO_TIMING_HOOK)
    }
    read_spef $spef
}

# Endpoints of one check, worst first: {pin slack}
proc worst_ends {side count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $side -sort_by_slack \
                          -group_path_count $count -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $ends $pin]} {
            dict set ends $pin [get_property $path_end slack]
        }
    }
    return [lrange [lsort -real -stride 2 -index 1 $ends] 0 [expr {2 * $count - 1}]]
}

proc end_slack {side name} {
    set pin [get_ports -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins $name]
    }
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -to $pin \
                          -group_path_count 10 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_corner {file mode corner ends count} {
    set report [open $file w]
    puts $report [format "worst %-5s %-4s setup %9.4f hold %9.4f" \
        $mode $corner [worst_slack -max] [worst_slack -min]]
    foreach {side check} {max setup min hold} {
        if {[llength $ends]} {
            foreach pin $ends {
                set slack [end_slack $side $pin]
                if {$slack ne ""} {
                    set slack [format %.4f $slack]
                } else {
                    set slack -
                }
                puts $report [format "end   %-5s %-4s %-5s %9s %s" $mode $corner $check $slack $pin]
            }
        } else {
            foreach {pin slack} [worst_ends $side $count] {
                puts $report [format "end   %-5s %-4s %-5s %9.4f %s" $mode $corner $check $slack $pin]
            }
        }
    }
    close $report
}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own, as sign-off times
# them. layout: .odb, or .def with the LEFs. spefs: {slow FILE fast FILE},
# each already scaled to its corner. ends: pins to report, or {} for the
# worst endpoints of each check.
proc time_like_signoff {layout spefs report {modes {func shift}} {ends {}} {count 20}} {
    set ends_file ""
    if {[llength $ends]} {
        set ends_file $report.ends
        set file [open $ends_file w]
        puts $file [join $ends \n]
        close $file
    }
    set summary [open $report w]
    puts $summary [format "%-5s %-4s %9s %9s" mode corner setup hold]
    set lines {}
    foreach mode $modes {
        dict for {corner spef} $spefs {
            set part $report.$mode.$corner
            exec env ECO_TIMING_SESSION=[list $mode $corner] ECO_TIMING_LAYOUT=$layout \
                ECO_TIMING_SPEF=$spef ECO_TIMING_REPORT=$part ECO_TIMING_ENDS=$ends_file \
                ECO_TIMING_PATHS=$count [info nameofexecutable] -no_init -no_splash -exit \
                -threads $::env(THREADS) $::eco_timing_script > $part.log 2>@1
            set file [open $part]
            set first [gets $file]
            puts $summary [format "%-5s %-4s %9.4f %9.4f" $mode $corner [lindex $first 4] [lindex $first 6]]
            lappend lines [read $file]
            close $file
        }
    }
    puts $summary ""
    puts -nonewline $summary [join $lines ""]
    close $summary
}

# ---------------------------------------------------------------------------
# Session of one mode and corner
# ---------------------------------------------------------------------------

if {[info exists ::env(ECO_TIMING_SESSION)]} {
    lassign $::env(ECO_TIMING_SESSION) mode corner
    load_corner $::env(ECO_TIMING_LAYOUT) $corner
    constrain_mode $mode $::env(ECO_TIMING_SPEF)
    set ends {}
    if {$::env(ECO_TIMING_ENDS) ne ""} {
        set file [open $::env(ECO_TIMING_ENDS)]
        set ends [split [string trim [read $file]] \n]
        close $file
    }
    report_corner $::env(ECO_TIMING_REPORT) $mode $corner $ends $::env(ECO_TIMING_PATHS)
}
