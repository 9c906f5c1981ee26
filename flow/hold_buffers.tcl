# ===========================================================================
# hold_buffers.tcl - hold buffers of the routed design by mode and class
# ===========================================================================

# Each padded pin is classed by its worst hold path at either corner, and
# its mode is that of the path's clocks. A scan input belongs to the shift
# mode whatever clock its worst path has, since the flow leaves scan_en free.
source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)
read_routed_parasitics $::env(PARASITICS_DIR)

set classes {shift_in_tree shift_across_roots functional_in_domain functional_crossing ports sram}
foreach mode {func shift} {
    foreach class $classes {
        dict set pins $mode $class 0
        dict set buffers $mode $class 0
    }
}
set unclassed 0

set list [open $::env(HOLD_LIST)]
while {[gets $list line] >= 0} {
    lassign [split $line \t] name count
    if {[string first / $name] >= 0} {
        set pin [get_pins -quiet $name]
    } else {
        set pin [get_ports -quiet $name]
    }
    # A buffer that pads a gate's input is classed by the paths through it
    set worst ""
    foreach side {-to -through} {
        foreach corner {slow fast} {
            foreach path_end [find_timing_paths -path_delay min -corner $corner $side $pin \
                                  -group_path_count 10 -endpoint_path_count 1] {
                if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
                    set worst $path_end
                }
            }
        }
        if {$worst ne ""} {
            break
        }
    }
    if {$worst eq ""} {
        incr unclassed $count
        continue
    }
    set mode func
    foreach clock [list [get_property $worst startpoint_clock] [get_property $worst endpoint_clock]] {
        if {[string match scan_* [get_name $clock]]} {
            set mode shift
        }
    }
    set class [hold_class $worst]
    if {[string match shift_* $class]} {
        set mode shift
    }
    dict set pins $mode $class [expr {[dict get $pins $mode $class] + 1}]
    dict set buffers $mode $class [expr {[dict get $buffers $mode $class] + $count}]
}
close $list

set area 0.0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr total
    }
}

set report [open $stage_dir/hold_buffers.rpt w]
puts $report [format "%-6s %-22s %6s %8s" mode class pins buffers]
foreach mode {func shift} {
    foreach class $classes {
        if {[dict get $pins $mode $class] > 0} {
            puts $report [format "%-6s %-22s %6d %8d" $mode $class [dict get $pins $mode $class] \
                [dict get $buffers $mode $class]]
        }
    }
}
puts $report [format "%-29s %6s %8d" "no hold path" "" $unclassed]
puts $report [format "hold buffers %d, area %.0f um2" $total $area]
close $report
