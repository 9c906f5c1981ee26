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
source $::env(TIMING_HOOK)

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

# Extracted parasitics at each corner, scaled as sign-off scales them
source $::env(FLOW_DIR)/one_corner.tcl

# The routed DEF's parasitics at each corner, as flow/extract.tcl writes them
proc read_routed_parasitics {folder} {
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_spef -corner $corner $folder/$name.spef
    }
}

proc read_corner_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner [scaled_spef $spef $corner]
    }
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

# Input pins on a net, as the timer names them
proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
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

# Hold misses by class, at each corner, for the record of what repair pads.
# A path that ends on a scan data pin is a shift path whatever its clocks,
# since the flow leaves scan_en free.
proc hold_class {path_end} {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set launch  [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return ports
    }
    foreach pin [list $start $end] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            return sram
        }
    }
    if {[get_property $end lib_pin_name] eq "SCD"} {
        if {[string match scan_* $launch] && [string match scan_* $capture] && $launch ne $capture} {
            return shift_across_roots
        }
        return shift_in_tree
    }
    if {$launch eq $capture} {
        return functional_in_domain
    }
    return functional_crossing
}

proc report_hold_classes {file title margin} {
    set classes {shift_in_tree shift_across_roots functional_in_domain functional_crossing ports sram}
    set report [open $file a]
    puts $report "$title (endpoints with hold slack under $margin ns)"
    puts $report [format "  %-22s %8s %10s %8s %10s" class slow "worst" fast "worst"]
    foreach corner {slow fast} {
        foreach class $classes {
            dict set count $corner $class 0
            dict set worst $corner $class ""
        }
        # An endpoint can head a path in each clock's group, so the worst
        # one of each endpoint is taken.
        set ends [dict create]
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            set pin   [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 1]} {
                dict set ends $pin [list [hold_class $path_end] $slack]
            }
        }
        dict for {pin end} $ends {
            lassign $end class slack
            dict set count $corner $class [expr {[dict get $count $corner $class] + 1}]
            set old [dict get $worst $corner $class]
            if {$old eq "" || $slack < $old} {
                dict set worst $corner $class $slack
            }
        }
    }
    foreach class $classes {
        set line [format "  %-22s" $class]
        foreach corner {slow fast} {
            set value [dict get $worst $corner $class]
            append line [format " %8d %10s" [dict get $count $corner $class] \
                [expr {$value eq "" ? "-" : [format %.3f $value]}]]
        }
        puts $report $line
    }
    set hold_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
        }
    }
    puts $report "  hold buffers in the design: $hold_cells"
    close $report
}
