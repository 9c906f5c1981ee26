# ===========================================================================
# cts.tcl - clock trunk, trees, early taps and timing repair
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_domain.tcl
load_stage $::env(STAGE_IN) 0

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]
set report_file $stage_dir/clock_tree.rpt
file delete $report_file

proc output_net {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "cts.tcl: no instance $inst_name"
    }
    return [[$inst findITerm $pin_name] getNet]
}

proc log {text} {
    puts $text
    set report [open $::report_file a]
    puts $report $text
    close $report
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port that switches gets a buffer of its own at its pin. The
# forwarded clock ports have theirs in the RTL, so their nets are held.
set_dont_touch [get_nets {clk_cfg_out clk_car_out*}]
buffer_ports -inputs -outputs
detailed_placement

# ---------------------------------------------------------------------------
# Clock generator
# ---------------------------------------------------------------------------

set core_root_net [output_net u_clkgen.u_core_mux.u_mux X]
set cfg_root_net  [output_net u_clkgen.u_cfg_mux.u_mux X]
set car_root_net  [output_net u_clkgen.u_car_mux.u_mux X]

# ---------------------------------------------------------------------------
# Early sinks
# ---------------------------------------------------------------------------

# The divided clock registers and the scan delay stay on the core mux output.
# Balanced with the core registers they would add a whole core tree to the
# divided clocks. The divider's count is an ordinary core register.
# The SRAM clock pins are hung on the tree later, a little early.
set divider_pins {}
set sram_pins {}
foreach iterm [$core_root_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [list $name [[$iterm getMTerm] getName]]
    } elseif {[divided_root $name] || $name eq "u_clkgen.u_scan_dly.u_dly"} {
        lappend divider_pins [list $name [[$iterm getMTerm] getName]]
    } else {
        continue
    }
    $iterm disconnect
}
log [format "early sinks: %d divider and delay pins, %d SRAM clock pins" \
    [llength $divider_pins] [llength $sram_pins]]

# The muxes, the scan delay and the forwarded clock buffers are the RTL's
# own cells, so the tree builder must neither remove nor resize them.
set fixed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_clkgen.u_*_mux.u_mux" $name] || $name eq "u_clkgen.u_scan_dly.u_dly" ||
        [string match "*u_c*_out_buf.u_buf" $name]} {
        lappend fixed_cells $name
    }
}
set_dont_touch [get_cells $fixed_cells]

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_cts_config -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# The tree builder's own limits (skew, buffers only) come from the tool
# settings.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr root_only \
    {*}$::env(CTS_TOOL_ARGS)

# The divided trees carry their clocks from the clock centre to the carrier
# column and the register block, 0.5 to 1.2 mm. The tree builder can leave
# weak buffers on those long upper nets (a buf_4 on 1.2 mm of wire cost the
# carrier tree about 0.25 ns), and the core tree is then delayed to match,
# so every buffer above the leaves is sized to the largest one.
proc size_up_tree {net master} {
    set sized 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match "clkbuf_*" [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set upper 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [string match "clkbuf_*" [[$load getInst] getName]]} {
                set upper 1
            }
        }
        if {!$upper} {
            continue
        }
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr sized
        }
        incr sized [size_up_tree $output $master]
    }
    return $sized
}

set largest [[ord::get_db] findMaster sg13g2_buf_16]
foreach {clock root} [list clk_cfg $cfg_root_net clk_car $car_root_net] {
    log [format "%s tree: %d upper buffers sized to sg13g2_buf_16" $clock [size_up_tree $root $largest]]
}

unset_dont_touch [get_cells u_clkgen.u_scan_dly.u_dly]
foreach pin $divider_pins {
    [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $core_root_net
}
set_dont_touch [get_cells u_clkgen.u_scan_dly.u_dly]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# The clock pins lie on the south edge beside the keep-out, about 0.9 mm
# from the clock centre. A buffer at each pin drives its trunk, so that the
# pin's own net is a short stub: the chip's driver then sees one cell's
# input, and the block's timing views, which hold a pin as a lumped load,
# agree with its flat timing.
foreach clock_pin {clk_core scan_clk} {
    set pin_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [microns [$pin_box yMax]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $clock_pin -location [list $pin_x [expr {$pin_y + 12}]] \
        -buffer_name ${clock_pin}_pin_buf -net_name ${clock_pin}_trunk
}

# Every net from the clk_core pin to the core mux is the trunk, which gets
# double width and spacing and runs on Metal5, with Metal4 for its north
# legs.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
set net [[$block findBTerm clk_core] getNet]
while {$net ne "NULL"} {
    lappend trunk_nets [$net getName]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
        }
    }
    set net $next
}
if {[info exists ::env(TRUNK_HOOK)] && $::env(TRUNK_HOOK) ne ""} {
    source $::env(TRUNK_HOOK)
}
log "trunk nets: $trunk_nets"

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Functional arrivals by default, with test_mode held at 0 by the caller.
# The scan clocks on the divided muxes stay defined, so the domain is taken
# from the functional clock in each pin's list. For shift mode a scan clock
# is named with the tree (core, cfg or car) that the pin's clock net leads
# back to.
proc register_arrivals {clock_name {tree ""}} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
        set names {}
        foreach clock [get_property $pin clocks] {
            lappend names [get_name $clock]
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [divided_root [$inst getName]]} {
            continue
        }
        if {$tree eq ""} {
            set match [expr {[lsearch -all -inline -glob $names clk_*] eq [list $clock_name]}]
        } else {
            set match [expr {[lsearch -exact $names $clock_name] >= 0 &&
                             [clock_domain [[$inst findITerm CLK] getNet]] eq $tree}]
        }
        if {$match} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [lsort -real $arrivals]
}

proc median {values} {
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc domain_report {title {mode func}} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]
    set scan_clocks {clk_core scan_clk clk_cfg scan_cfg clk_car scan_car}
    set result {}
    log $title
    foreach clock {clk_core clk_cfg clk_car} {
        if {$mode eq "shift"} {
            set arrivals [register_arrivals [dict get $scan_clocks $clock] [string range $clock 4 end]]
        } else {
            set arrivals [register_arrivals $clock]
        }
        set middle [median $arrivals]
        dict set result $clock $middle
        log [format "  %-8s registers %5d  min %6.3f  median %6.3f  max %6.3f ns" $clock \
            [llength $arrivals] [lindex $arrivals 0] $middle [lindex $arrivals end]]
    }
    unset_case_analysis [get_ports test_mode]
    return $result
}

set medians [domain_report "after the tree, slow corner"]

# ---------------------------------------------------------------------------
# SRAM taps
# ---------------------------------------------------------------------------

# Each macro pair gets a buffer of its own, fed from the core tree net whose
# arrival puts the clock pins the set lead ahead of the core registers.
proc buffer_chain_to_root {net root} {
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match "sg13g2_buf_*" [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc tap_candidates {root} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
            continue
        }
        set name [[$driver getInst] getName]
        if {[string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]] &&
            ![string match "*_clock_tap*" $name] && [buffer_chain_to_root $net $root]} {
            lappend nets $net
        }
    }
    return $nets
}

# The tree net whose driver's arrival, plus the tap's delay and 0.3 ps a
# micron of wire to the tap at x y, comes nearest the target. The distance
# also counts against a net by the weight given, so that near nets win ties.
proc nearest_source {candidates exclude target delay x y weight} {
    set best ""
    set best_error 1e9
    foreach net $candidates {
        if {[lsearch -exact $exclude [$net getName]] >= 0} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] dx dy
        set distance [expr {abs([microns $dx] - $x) + abs([microns $dy] - $y)}]
        set estimate [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise]
                            + $delay + 0.0003 * $distance}]
        set error [expr {abs($estimate - $target) + $weight * $distance}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    return $best
}

set candidates [tap_candidates $core_root_net]

set target [expr {[dict get $medians clk_core] - $::env(SRAM_CLOCK_LEAD)}]
array set pairs {}
foreach pin $sram_pins {
    regexp {^(u_[a-z]+)[01]\.} [lindex $pin 0] -> pair
    lappend pairs($pair) $pin
}
set taken {}
foreach pair [lsort [array names pairs]] {
    set x 0.0
    set y 0.0
    foreach pin $pairs($pair) {
        set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
        set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set x [expr {$x / [llength $pairs($pair)]}]
    set y [expr {$y / [llength $pairs($pair)]}]

    # First estimate: 0.15 ns in the tap buffer
    set best [nearest_source $candidates $taken $target 0.15 $x $y 0.0002]
    lappend taken [$best getName]

    set loads {}
    foreach pin $pairs($pair) {
        set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
        $iterm connect $best
        lappend loads [get_pins [lindex $pin 0]/[lindex $pin 1]]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] \
        -buffer_name ${pair}_clock_tap -net_name ${pair}_clock_tap
    log [format "SRAM tap %-8s from %-30s at %7.1f %7.1f" $pair [$best getName] $x $y]
}

estimate_parasitics -placement
set_case_analysis 0 [get_ports test_mode]
foreach pin $sram_pins {
    set arrival [get_property [get_pins [lindex $pin 0]/[lindex $pin 1]] arrival_max_rise]
    log [format "  %-30s %-6s %6.3f ns, %6.3f ns ahead of the core median" {*}$pin $arrival \
        [expr {[dict get $medians clk_core] - $arrival}]]
}
unset_case_analysis [get_ports test_mode]

# ---------------------------------------------------------------------------
# Divider outputs
# ---------------------------------------------------------------------------

# The divided clock registers also feed a scan chain and the phase logic.
# Their outputs are clock nets, which hold repair leaves alone, so these
# loads are moved behind a buffer of their own that hold repair can pad.
foreach name {u_clkgen.div_cfg u_clkgen.div_car} {
    set flop [get_cells -quiet "${name}\$*"]
    if {[llength $flop] != 1} {
        error "cts.tcl: no single register $name"
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]] \
                     -filter "direction == input"] {
        if {![string match "u_clkgen.u_c*_mux.u_mux/*" [get_full_name $pin]]} {
            lappend loads $pin
        }
    }
    # The buffer stands beside the register, so that the clock net to the
    # mux stays short. Placed among its loads it left 150 um of wire on the
    # register's output, and 0.55 ns from clock to output.
    if {[llength $loads] > 0} {
        lassign [[sta::sta_to_db_inst $flop] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -location [list [microns $x] [microns $y]] \
            -buffer_name [string map {u_clkgen. ""} $name]_data -net_name [string map {u_clkgen. ""} $name]_data
    }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The divided trees start a clock-to-output and a mux later than the core
# tree. A divided tree that is early gets buffers at its root until its
# median lies within one buffer of the core's. This is done after setup
# repair, which moved the core median by up to 0.2 ns, and before hold
# repair, which would otherwise pad every crossing for that skew. The core
# tree is never delayed: four buffers at its root cost about 0.4 ns of
# insertion delay and 0.4 mW, and a divided tree that is late is reported.
estimate_parasitics -placement
set medians [domain_report "after setup repair, slow corner"]
set step $::env(CTS_DELAY_STEP)
for {set round 1} {$round <= 12} {incr round} {
    set core [dict get $medians clk_core]
    set changed 0
    foreach clock {clk_cfg clk_car} {
        set offset [expr {[dict get $medians $clock] - $core}]
        if {$offset < -$step} {
            set root [expr {$clock eq "clk_cfg" ? $cfg_root_net : $car_root_net}]
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [load_pins $root] \
                -buffer_name ${clock}_delay -net_name ${clock}_delay
            set changed 1
        } elseif {$offset > $step} {
            log [format "  %s median %.3f ns after the core's" $clock $offset]
        }
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
    set medians [domain_report "balance round $round"]
}

# In shift mode the divided trees take scan_clk from the scan delay, which
# sits ahead of any core tree delay above, so they come early by that much.
# A divided tree that is early in shift mode gets buffers on its mux's scan
# input, which the functional mode does not see, until its median lies
# within one buffer of the core's. Without them the crossings of shift mode
# took about 650 hold buffers.
set medians [domain_report "shift mode, slow corner" shift]
for {set round 1} {$round <= 12} {incr round} {
    set changed 0
    foreach tree {clk_cfg clk_car} {
        if {[dict get $medians $tree] < [dict get $medians clk_core] - $step} {
            set mux [expr {$tree eq "clk_cfg" ? "u_clkgen.u_cfg_mux.u_mux" : "u_clkgen.u_car_mux.u_mux"}]
            unset_dont_touch [get_cells $mux]
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $mux/A1] \
                -buffer_name ${tree}_scan_delay -net_name ${tree}_scan_delay
            set_dont_touch [get_cells $mux]
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
    set medians [domain_report "shift balance round $round" shift]
}

# ---------------------------------------------------------------------------
# SRAM taps against the final tree
# ---------------------------------------------------------------------------

# Setup repair and the balance have moved the core tree since the taps were
# chosen. Each tap's input is now moved to the tree net whose arrival, plus
# the tap's own measured delay, puts the macro clock pins the set lead ahead
# of the core median.
proc sram_pin_arrival {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins [lindex $pin 0]/[lindex $pin 1]] arrival_max_rise])}]
    }
    return $worst
}

detailed_placement
estimate_parasitics -placement
set medians [domain_report "before the SRAM taps are tuned, slow corner"]
set target [expr {[dict get $medians clk_core] - $::env(SRAM_CLOCK_LEAD)}]
set candidates [tap_candidates $core_root_net]
log [format "tap target %.3f ns, %d candidate nets" $target [llength $candidates]]

set_case_analysis 0 [get_ports test_mode]
foreach pair [lsort [array names pairs]] {
    set first [lindex $pairs($pair) 0]
    set tap [[[[$block findInst [lindex $first 0]] findITerm [lindex $first 1]] getNet] getFirstOutput]
    set tap_input [[$tap getInst] findITerm A]
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set tap_x [microns $tap_x]
    set tap_y [microns $tap_y]
    set tried {}
    set closest ""
    set closest_error 1e9
    for {set round 1} {$round <= $::env(SRAM_TAP_ROUNDS)} {incr round} {
        set arrival [sram_pin_arrival $pairs($pair)]
        set source [$tap_input getNet]
        lappend tried [$source getName]
        log [format "  %-8s round %d from %-30s %6.3f ns, %6.3f ns ahead of the core median" \
            $pair $round [$source getName] $arrival [expr {[dict get $medians clk_core] - $arrival}]]
        if {abs($arrival - $target) < $closest_error} {
            set closest $source
            set closest_error [expr {abs($arrival - $target)}]
        }
        if {$closest_error <= $::env(SRAM_TAP_TOLERANCE) || $round == $::env(SRAM_TAP_ROUNDS)} {
            break
        }

        # The tap's own delay is taken as measured; only the source changes.
        set source_driver [[$source getFirstOutput] getInst]
        lassign [$source_driver getLocation] sx sy
        set tap_delay [expr {$arrival - [get_property [get_pins [$source_driver getName]/X] arrival_max_rise]
                             - 0.0003 * (abs([microns $sx] - $tap_x) + abs([microns $sy] - $tap_y))}]
        set best [nearest_source $candidates [concat $tried $taken] $target $tap_delay $tap_x $tap_y 0.0001]
        if {$best eq ""} {
            break
        }
        set taken [lsearch -all -inline -not -exact $taken [$source getName]]
        lappend taken [$best getName]
        $tap_input disconnect
        $tap_input connect $best
        estimate_parasitics -placement
    }

    # Rounds used up: the closest source measured is kept.
    if {[$tap_input getNet] ne $closest} {
        set taken [lsearch -all -inline -not -exact $taken [[$tap_input getNet] getName]]
        lappend taken [$closest getName]
        $tap_input disconnect
        $tap_input connect $closest
        estimate_parasitics -placement
        log [format "  %-8s kept %s, %.3f ns off the target" $pair [$closest getName] $closest_error]
    }
}
unset_case_analysis [get_ports test_mode]

# ---------------------------------------------------------------------------
# Macro input hold
# ---------------------------------------------------------------------------

# The macro inputs hold for up to 1.05 ns after the clock at the slow corner
# and 0.37 ns at the fast one, more than the taps' lead covers. Each input
# short of the repair margin gets delay cells beside its pin: the smallest
# that covers the shortfall at both corners, or the largest and then one
# more for the rest. Hold repair pads what is left, less than a buffer's
# delay, with buffers. The delays are the least seen in this layout at
# about 10 fF.
set delay_cells [dict create \
    sg13g2_dlygate4sd1_1 {0.19 0.080} \
    sg13g2_dlygate4sd2_1 {0.26 0.110} \
    sg13g2_dlygate4sd3_1 {0.55 0.240}]

proc delay_cell_for {need} {
    dict for {cell delays} $::delay_cells {
        if {[lindex $delays 0] >= [lindex $need 0] && [lindex $delays 1] >= [lindex $need 1]} {
            return $cell
        }
    }
    return sg13g2_dlygate4sd3_1
}

estimate_parasitics -placement
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match "*_CLK" [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
foreach corner {slow fast} {
    foreach path [find_timing_paths -to $macro_inputs -path_delay min -corner $corner \
                      -group_path_count [llength $macro_inputs] -endpoint_path_count 1] {
        set hold_slack($corner,[get_full_name [get_property $path endpoint]]) [get_property $path slack]
    }
}

set inserted [dict create]
foreach pin $macro_inputs {
    set name [get_full_name $pin]
    set need {}
    foreach corner {slow fast} {
        lappend need [expr {[info exists hold_slack($corner,$name)] ?
                            $::env(HOLD_MARGIN) - $hold_slack($corner,$name) : 0.0}]
    }
    set cells {}
    while {[lindex $need 0] > 0.06 || [lindex $need 1] > 0.03} {
        set cell [delay_cell_for $need]
        lappend cells $cell
        set need [lmap value $need delay [dict get $delay_cells $cell] {expr {$value - $delay}}]
    }
    if {[llength $cells] == 0} {
        continue
    }
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex [dict get $delay_cells $cell] 0]}]
    }
    set setup [get_property $pin slack_max]
    if {$setup < $total + 0.5} {
        log [format "  no delay cell at %s: setup slack %.3f ns" $name $setup]
        continue
    }

    # Beside the pin, just outside the macro's halo
    set iterm [sta::sta_to_db_pin $pin]
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [dbu [expr {$::env(MACRO_HALO) + 2.0}]]
    set sides [list [expr {$y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $y}] \
                    [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $x}]]
    switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
        0 { set y [expr {[$macro_box yMin] - $offset}] }
        1 { set y [expr {[$macro_box yMax] + $offset}] }
        2 { set x [expr {[$macro_box xMin] - $offset}] }
        3 { set x [expr {[$macro_box xMax] + $offset}] }
    }
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [microns $x] [microns $y]]
        dict incr inserted $cell
    }
}
dict for {cell count} $inserted {
    log [format "macro input hold: %4d %s" $count $cell]
}

detailed_placement
estimate_parasitics -placement

file delete $stage_dir/hold_classes.rpt
report_hold_classes $stage_dir/hold_classes.rpt "clock tree stage, before hold repair" $::env(HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
report_hold_classes $stage_dir/hold_classes.rpt "clock tree stage, after hold repair" $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
domain_report "after repair, slow corner"
report_summary $stage_dir/timing_summary.rpt "clock tree stage, placement parasitics"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt

save_stage
