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
# Late gated branches
# ---------------------------------------------------------------------------

# The tree builder balances on estimated wires. After routing, a few clock
# gates with small gated trees hang on leaf buffers deep in the core tree,
# and their registers arrive close to the 2.7 ns insertion limit. Such a
# gate is moved one level up, onto the input net of the buffer that drives
# it, which takes that buffer's delay out of its branch. The buffer that
# drives the upper net is sized to sg13g2_buf_16, because the added load
# otherwise delays its other sinks by as much (2.733 ns at a moved gate
# became 2.738 ns at a neighbour). Where that puts an SRAM pair more than
# 0.30 ns ahead of the core median, against the lead budget of 0.33 ns
# (a sized tap source put the reorder buffer 0.359 ns ahead), the move is
# undone and the leaf buffer is sized instead. The repair rounds below then
# fix any hold path that this shortens.
proc gated_sinks_latest {net} {
    set latest 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match "sg13g2_buf_*" [get_property $cell ref_name]]} {
            set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            set arrival [gated_sinks_latest $output]
        } else {
            set arrival [get_property $pin arrival_max_rise]
        }
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# largest lead of an SRAM clock pin on the median of the core registers
proc sram_lead {} {
    set arrivals {}
    set srams {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend srams $arrival
        } elseif {[lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] >= 0} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    return [expr {$median - [lindex [lsort -real $srams] 0]}]
}

set late_limit 2.62
set lead_limit 0.30
set largest [[ord::get_db] findMaster sg13g2_buf_16]
set changed 0
set report [open $stage_dir/timing_summary.rpt a]
foreach gate [get_cells -quiet -filter "ref_name==sg13g2_slgcp_1" *] {
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]]
    set latest [gated_sinks_latest $gated]
    if {$latest <= $late_limit} {
        continue
    }
    set clock_pin [[[ord::get_db_block] findInst [get_full_name $gate]] findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    if {![string match "sg13g2_buf_*" [[$leaf getMaster] getName]]} {
        continue
    }
    set upper [[$leaf findITerm A] getNet]
    set driver [[$upper getFirstOutput] getInst]
    set driver_master [$driver getMaster]
    $clock_pin disconnect
    $clock_pin connect $upper
    if {[string match "sg13g2_buf_*" [$driver_master getName]]} {
        $driver swapMaster $largest
    }
    set lead [sram_lead]
    if {$lead <= $lead_limit} {
        puts $report [format "late gate %s (%.3f ns) moved from %s to %s (%s, was %s), SRAM lead %.3f ns" \
            [get_full_name $gate] $latest [$leaf getName] [$upper getName] [[$driver getMaster] getName] \
            [$driver_master getName] $lead]
        set changed 1
        continue
    }

    $driver swapMaster $driver_master
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    set leaf_master [[$leaf getMaster] getName]
    $leaf swapMaster $largest
    puts $report [format "late gate %s (%.3f ns) kept (moved, SRAM lead %.3f ns), %s sg13g2_buf_16, was %s" \
        [get_full_name $gate] $latest $lead [$leaf getName] $leaf_master]
    set changed 1
}

# Registers without a gate hang late in the same way, on leaf buffers whose
# driver is a small buffer at the end of a chain (2.708 ns under a buf_4 in
# the first layout of the phase-0 cut). That driver is sized to
# sg13g2_buf_16, which took 0.06 ns off its leaves, or the leaf itself where
# the SRAM lead would pass its limit.
set late_leaves {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival <= $late_limit} {
        continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set leaf [[[$inst findITerm [get_property $pin name]] getNet] getFirstOutput]
    if {$leaf ne "NULL" && [string match "sg13g2_buf_*" [[[$leaf getInst] getMaster] getName]]} {
        lappend late_leaves [$leaf getInst]
    }
}
foreach leaf [lsort -unique $late_leaves] {
    set output [get_nets [[[$leaf findITerm X] getNet] getName]]
    set latest [gated_sinks_latest $output]
    if {$latest <= $late_limit} {
        continue
    }
    set driver [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    set driver_master [$driver getMaster]
    if {[string match "sg13g2_buf_*" [$driver_master getName]] && $driver_master ne $largest} {
        $driver swapMaster $largest
        set lead [sram_lead]
        if {$lead <= $lead_limit} {
            puts $report [format "late leaf %s (%.3f ns), driver %s sg13g2_buf_16, was %s, SRAM lead %.3f ns" \
                [$leaf getName] $latest [$driver getName] [$driver_master getName] $lead]
            set changed 1
            continue
        }
        $driver swapMaster $driver_master
    }
    set leaf_master [$leaf getMaster]
    if {$leaf_master ne $largest} {
        $leaf swapMaster $largest
        puts $report [format "late leaf %s (%.3f ns) sg13g2_buf_16, was %s" \
            [$leaf getName] $latest [$leaf_master getName]]
        set changed 1
    } else {
        puts $report [format "late leaf %s (%.3f ns) left, driver and leaf sg13g2_buf_16" [$leaf getName] $latest]
    }
}
close $report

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

# A sized or moved clock cell needs at least one round, for its placement
# and wires.
for {set round 1} {$round <= $::env(ECO_ROUNDS) && (($changed && $round == 1) || ![timing_met])} {incr round} {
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
