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
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::route_args -output_drc $::stage_dir/${name}_drc.rpt -verbose 0
    read_extraction $name
    report_summary $::stage_dir/timing_summary.rpt "routed, extracted, after $name"
}

for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![timing_met]} {incr round} {
    repair_round round$round
}

# ---------------------------------------------------------------------------
# Hold buffers without a need
# ---------------------------------------------------------------------------

# A buffer also stays where the joined net would exceed the fanout limit or
# span more than HOLD_TRIM_SPAN, since its slew cannot be seen before the
# net is extracted again (a trimmed buffer on an SRAM address net left
# 0.78 ns of slew against 0.60).
proc joined_too_large {net} {
    set loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    return [expr {$loads > 8 || $span > $::env(HOLD_TRIM_SPAN)}]
}

# Each hold buffer is taken out in turn, and put back where the hold slack
# at the pins that it drove falls under the trim margin at either corner.
# The joined net has no parasitics until it is extracted again, and the
# margin stands above the repair's for the wires that it will get. On the
# routed design the repair places many more buffers than the misses need,
# and this takes out most of them again.
proc trim_round {name} {
    set block [ord::get_db_block]
    set hold_buffers {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend hold_buffers [$inst getName]
        }
    }
    set kept    0
    set removed 0
    global_route -start_incremental
    foreach buffer [lsort $hold_buffers] {
        set inst [$block findInst $buffer]
        set output [[$inst findITerm X] getNet]
        if {[llength [$output getBTerms]] > 0} {
            incr kept
            continue
        }
        set master [get_name [get_lib_cells -of_objects [get_cells $buffer]]]
        lassign [$inst getLocation] x y
        set input [[$inst findITerm A] getNet]
        set loads [load_pins $output]
        remove_buffers [list $buffer]
        set worst 1e30
        foreach pin $loads {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst < $::env(HOLD_TRIM_MARGIN) || [joined_too_large $input]} {
            insert_buffer -buffer_cell $master -load_pins $loads \
                -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
            incr kept
        } else {
            incr removed
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::route_args -output_drc $::stage_dir/${name}_drc.rpt -verbose 0
    read_extraction $name
    set report [open $::stage_dir/timing_summary.rpt a]
    puts $report "hold buffers removed without a need: $removed, kept: $kept"
    close $report
    report_summary $::stage_dir/timing_summary.rpt "routed, extracted, after $name"
}

# The buffers are trimmed, and where a hold miss is left after all, one
# more repair and trim follow.
trim_round trim1
if {![timing_met]} {
    repair_round last
    trim_round trim2
}

# Extraction drops the router's patches, so the design is routed once more,
# which keeps every sound wire, before it is written.
detailed_route {*}$route_args -output_drc $stage_dir/eco_drc.rpt -verbose 0
save_stage
read_extraction after
report_summary $stage_dir/timing_summary.rpt "routed, extracted, after repair"
report_hold_classes $stage_dir/hold_classes.rpt "routed, extracted, after repair" $::env(HOLD_MARGIN)
set report [open $stage_dir/timing_summary.rpt a]
puts $report "router markers after repair: [count_markers $stage_dir/eco_drc.rpt]"
close $report
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    -digits 3 >> $stage_dir/timing.rpt
