# ===========================================================================
# check_floorplan.tcl - layout held to floorplan and scan targets
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set failures 0

# Tolerances
set utilization_tolerance 0.010
set aspect_tolerance      0.010
set channel_tolerance     10.0
set margin_tolerance      10.0
set neighbour_distance    20.0

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc check {item ok text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc overlaps {a b} {
    return [expr {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
                  [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

# ---------------------------------------------------------------------------
# Outline and keep-out
# ---------------------------------------------------------------------------

set aspect [expr {$core_width / $core_height}]
check outline [expr {abs($aspect - $::env(ASPECT)) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# The core frozen with the RTL
check frozen_core [expr {abs($core_width - $::env(CORE_WIDTH)) < 0.01 &&
                         abs($core_height - $::env(CORE_HEIGHT)) < 0.01}] \
    [format "core %.2f x %.2f um, frozen %.2f x %.2f um" $core_width $core_height \
        $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]

set keepout NULL
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin]} {
        set keepout $box
    }
}
check keepout [expr {$keepout ne "NULL"}] "placement blockage at the southwest corner"
if {$keepout eq "NULL"} {
    exit 1
}
set keepout_width  [um [expr {[$keepout xMax] - [$core xMin]}]]
set keepout_height [um [expr {[$keepout yMax] - [$core yMin]}]]
check keepout [expr {abs($keepout_width - $::env(KEEPOUT_WIDTH) * $core_width) < 1.0 &&
                     abs($keepout_height - $::env(KEEPOUT_HEIGHT) * $core_height) < 4.0}] \
    [format "%.2f x %.2f um inside the core" $keepout_width $keepout_height]

set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
        incr rows_inside
    }
}
check keepout [expr {$rows_inside == 0}] "$rows_inside rows inside"

set cells_inside 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
        incr cells_inside
    }
}
check keepout [expr {$cells_inside == 0}] "$cells_inside instances inside"

foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name &&
            [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
            [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    check keepout $covered "routing blockage on $name"
}

set supply_inside 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape $keepout]} {
                incr supply_inside
            }
        }
    }
}
check keepout [expr {$supply_inside == 0}] "$supply_inside supply shapes inside"

# ---------------------------------------------------------------------------
# Utilization at the floorplan
# ---------------------------------------------------------------------------

if {$stage eq "floorplan"} {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set free [expr {$core_width * $core_height - $keepout_width * $keepout_height}]
    set utilization [expr {($cell_area + $macro_area) / $free}]
    # The outline was sized at 52% when the RTL was frozen and stays as it
    # is. A later netlist may fill it less (release 3.0's clock gates took
    # out about 51,000 um2 of enable logic), never more than one point over.
    check utilization [expr {$utilization - $::env(UTILIZATION) <= $utilization_tolerance}] \
        [format "%.2f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
            [expr {100 * $utilization}] $cell_area $macro_area $free]
}

# ---------------------------------------------------------------------------
# Macro pairs
# ---------------------------------------------------------------------------

proc macro_of {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

# Returns the pair's box; the upper macro must stand upright and the lower
# one mirrored, so that both pin edges face the channel.
proc check_pair {label first second} {
    set a [macro_of $first]
    set b [macro_of $second]
    if {$a eq "NULL" || $b eq "NULL"} {
        check macros 0 "$label: macros of $first and $second not found"
        return {0 0 0 0}
    }
    if {[[$a getBBox] yMin] < [[$b getBBox] yMin]} {
        lassign [list $b $a] a b
    }
    set upper [$a getBBox]
    set lower [$b getBBox]
    set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
    check macros [expr {[$a getOrient] eq "R0" && [$b getOrient] eq "MX"}] \
        "$label: [$a getName] [$a getOrient] above [$b getName] [$b getOrient]"
    check macros [expr {[$upper xMin] == [$lower xMin]}] "$label: stacked in one column"
    check macros [expr {abs($channel - $::env(MACRO_CHANNEL)) <= $::channel_tolerance}] \
        [format "%s: channel of %.2f um between the pin edges" $label $channel]
    return [list [um [$lower xMin]] [um [$lower yMin]] [um [$upper xMax]] [um [$upper yMax]]]
}

set txctx [check_pair "TX context" u_txctx0 u_txctx1]
set rxctx [check_pair "RX context" u_rxctx0 u_rxctx1]
set txbuf [check_pair "frame store" u_txbuf0 u_txbuf1]
set rob   [check_pair "reorder buffer" u_rob0 u_rob1]

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set middle  [expr {($core_x0 + $core_x1) / 2}]

check macros [expr {[lindex $txctx 2] < $middle && [lindex $rxctx 2] < $middle &&
                    [lindex $txctx 1] > [lindex $rxctx 3]}] \
    "TX context above RX context in the west column"
check macros [expr {abs($core_y1 - [lindex $txctx 3] - $::env(TOP_MARGIN)) <= $margin_tolerance}] \
    "TX context at the top"
check macros [expr {[lindex $rxctx 1] >= [um [$keepout yMax]]}] "RX context above the keep-out"
check macros [expr {[lindex $txbuf 0] > $middle && [lindex $rob 0] > $middle &&
                    [lindex $txbuf 1] > [lindex $rob 3]}] \
    "frame store above the reorder buffer in the east column"
check macros [expr {abs($core_x1 - [lindex $txbuf 2] - $::env(EAST_MARGIN)) <= $margin_tolerance}] \
    [format "frame store %.2f um in from the east edge" [expr {$core_x1 - [lindex $txbuf 2]}]]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc side_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc expected_side {name} {
    switch -glob -- $name {
        s_axis_*    { return west }
        m_axis_*    { return west }
        s_axil_*    { return north }
        clk_cfg_out { return north }
        car*        { return east }
        clk_car_out* { return east }
        default     { return south }
    }
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set position($name) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                      [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            if {[side_of $box] ne [expected_side $name]} {
                lappend wrong_side "$name ([side_of $box])"
            }
            if {[[$box getTechLayer] getName] ni $signal_layers} {
                lappend wrong_layer $name
            }
            if {[overlaps $box $keepout]} {
                lappend wrong_side "$name (keep-out)"
            }
        }
    }
}
check pins [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their side"
foreach entry [lrange $wrong_side 0 9] {
    puts "FAIL pins: $entry"
}
check pins [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] off Metal1 to Metal5"

proc span {pattern axis} {
    set values {}
    foreach name [array names ::position $pattern] {
        lappend values [lindex $::position($name) $axis]
    }
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values end]]
}

lassign [span s_axis_* 1] low high
check pins [expr {$low >= [lindex $txctx 1] && $high <= [lindex $txctx 3]}] \
    "s_axis beside the TX context pair"
lassign [span m_axis_* 1] low high
check pins [expr {$low >= [lindex $rxctx 1] && $high <= [lindex $rxctx 3]}] \
    "m_axis beside the RX context pair"

lassign [span s_axil_* 0] low high
set x [lindex $position(clk_cfg_out) 0]
check pins [expr {$x >= $low - $neighbour_distance && $x <= $high + $neighbour_distance}] \
    "clk_cfg_out beside the s_axil pins"

set previous_low 1e30
for {set k 0} {$k < 4} {incr k} {
    lassign [span car${k}_* 1] low high
    set y [lindex $position(clk_car_out\[$k\]) 1]
    if {$k > 0} {
        check pins [expr {$high < $previous_low}] "carrier $k south of carrier [expr {$k - 1}]"
    }
    check pins [expr {$y >= $low - $neighbour_distance && $y <= $high + $neighbour_distance}] \
        "clk_car_out\[$k\] beside carrier $k"
    set previous_low $low
}

set clock_x [lindex $position(clk_core) 0]
set nearest 1
foreach name [array names position] {
    if {[expected_side $name] eq "south" && [lindex $position($name) 0] < $clock_x} {
        set nearest 0
    }
}
check pins [expr {$nearest && $clock_x - [um [$keepout xMax]] <= $neighbour_distance}] \
    [format "clk_core %.2f um from the keep-out" [expr {$clock_x - [um [$keepout xMax]]}]]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check layers [expr {$top_level <= [[$tech findLayer Metal5] getRoutingLevel]}] \
    "signals on $::env(SIGNAL_LAYERS)"

set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr high_wires
            }
        }
    }
}
check layers [expr {$high_wires == 0}] "$high_wires shapes on TopMetal2, which the chip owns"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

if {$stage eq "placed"} {
    source $::env(FLOW_DIR)/clock_domain.tcl

    # Scan data pins behind a net, through buffers that repair may add
    proc scan_loads {net} {
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]] && $pin eq "A"} {
                lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
            }
        }
        return $found
    }

    proc reaches_port {net port} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
                if {[reaches_port [[$inst findITerm X] getNet] $port]} {
                    return 1
                }
            }
        }
        return 0
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }

    set chained 0
    set chains_of(core) 0
    set chains_of(cfg)  0
    set chains_of(car)  0
    for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
        set bterm [$block findBTerm "scan_in\[$k\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            check scan 0 "chain $k: no scan_in\[$k\]"
            continue
        }
        set next [scan_loads [$bterm getNet]]
        set domains {}
        set length 0
        set last NULL
        while {[llength $next] == 1 && $length <= $scan_flops} {
            set last [lindex $next 0]
            incr length
            set domain [clock_domain [[$last findITerm CLK] getNet]]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            set next [scan_loads [[$last findITerm Q] getNet]]
        }
        set ends [expr {$last ne "NULL" && [reaches_port [[$last findITerm Q] getNet] "scan_out\[$k\]"]}]
        check scan [expr {$length > 0 && $ends && [llength $next] == 0}] \
            "chain $k: $length flops from scan_in\[$k\] to scan_out\[$k\]"
        check scan [expr {[llength $domains] == 1 && [lindex $domains 0] ne "unknown"}] \
            "chain $k: clock domain $domains"
        if {$last ne "NULL"} {
            check scan [expr {![string match "*_sync.stage1*" [$last getName]]}] \
                "chain $k: ends on [$last getName]"
        }
        if {[llength $domains] == 1 && [info exists chains_of($domains)]} {
            incr chains_of($domains)
        }
        incr chained $length
    }
    check scan [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"
    check scan [expr {$chains_of(core) > $chains_of(cfg) && $chains_of(core) > $chains_of(car) &&
                      $chains_of(cfg) > 0 && $chains_of(car) > 0}] \
        "chains by domain: core $chains_of(core), cfg $chains_of(cfg), car $chains_of(car)"

    # Every scan enable reaches the scan_en port through buffers alone.
    set off_tree 0
    foreach inst [$block getInsts] {
        set enable [$inst findITerm SCE]
        if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set net [$enable getNet]
        set depth 0
        while {$net ne "NULL" && [$net getBTerms] eq "" && $depth < 8} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            incr depth
        }
        if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
            incr off_tree
        }
    }
    check scan [expr {$off_tree == 0}] "$off_tree scan enables not on the scan_en tree"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed at the $stage stage"
    exit 1
}
puts "check_floorplan: all passed at the $stage stage"
