# ===========================================================================
# floorplan.tcl - outline, keep-out, macro pairs and pins
# ===========================================================================

source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ---------------------------------------------------------------------------
# Area of the scan-inserted netlist
# ---------------------------------------------------------------------------

# Each flop is counted at its scan twin's size, since the swap below comes
# after the outline is fixed.
array set twin $::env(SCAN_TWINS)
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists twin([$master getName])]} {
        set master [$db findMaster $twin([$master getName])]
        incr flop_count
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set utilization $::env(UTILIZATION)
set aspect      $::env(ASPECT)
set keepout_share [expr {$::env(KEEPOUT_WIDTH) * $::env(KEEPOUT_HEIGHT)}]

if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width  $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_area   [expr {($cell_area + $macro_area) / ($utilization * (1.0 - $keepout_share))}]
    set core_width  [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_width / $aspect}]
}
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid: 0.48 um across the rows, 0.42 um along them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# PLL keep-out
# ---------------------------------------------------------------------------

set keepout_x1 [expr {$core_x0 + round($::env(KEEPOUT_WIDTH)  * $core_width  / $site_width) * $site_width}]
set keepout_y1 [expr {$core_y0 + round($::env(KEEPOUT_HEIGHT) * $core_height / $row_height) * $row_height}]

create_blockage -region [list 0 0 $keepout_x1 $keepout_y1]

# The chip routes its PLL here, so every layer up to TopMetal1 is closed.
set tech [$db getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        0 0 [dbu $keepout_x1] [dbu $keepout_y1]
}

# Rows inside the keep-out start at its east edge.
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [dbu $keepout_y1]} {
        continue
    }
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$row_box yMin]
    set sites  [expr {([$row_box xMax] - [dbu $keepout_x1]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [dbu $keepout_x1] $y $orient HORIZONTAL $sites [$site getWidth]
}

# ---------------------------------------------------------------------------
# Macro pairs
# ---------------------------------------------------------------------------

# Kit SRAMs have every signal pin on the bottom edge. In each pair the upper
# macro stands upright (R0) and the lower one is mirrored (MX), so both pin
# edges face the channel between them.
proc find_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro under $wrapper"
}

proc snap_x {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

proc snap_y {y} {
    return [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
}

proc place_pair {upper lower x y_lower} {
    set upper_inst [find_macro $upper]
    set lower_inst [find_macro $lower]
    set height [microns [[$lower_inst getMaster] getHeight]]
    set x [snap_x $x]
    set y_lower [snap_y $y_lower]
    set y_upper [snap_y [expr {$y_lower + $height + $::env(MACRO_CHANNEL)}]]
    place_macro -macro_name [$lower_inst getName] -location [list $x $y_lower] -orientation MX -exact
    place_macro -macro_name [$upper_inst getName] -location [list $x $y_upper] -orientation R0 -exact
    return [list $x $y_lower [expr {$x + [microns [[$upper_inst getMaster] getWidth]]}] \
        [expr {$y_upper + [microns [[$upper_inst getMaster] getHeight]]}]]
}

set sp_macro [find_macro u_txctx0]
set tp_macro [find_macro u_txbuf0]
set sp_width  [microns [[$sp_macro getMaster] getWidth]]
set sp_height [microns [[$sp_macro getMaster] getHeight]]
set tp_width  [microns [[$tp_macro getMaster] getWidth]]
set tp_height [microns [[$tp_macro getMaster] getHeight]]
set channel   $::env(MACRO_CHANNEL)

# West column: TX context on top, RX context above the keep-out
set west_x [expr {$core_x0 + $::env(WEST_MARGIN)}]
set txctx_box [place_pair u_txctx0 u_txctx1 $west_x \
    [expr {$core_y1 - $::env(TOP_MARGIN) - 2 * $sp_height - $channel}]]
set rxctx_box [place_pair u_rxctx0 u_rxctx1 $west_x \
    [expr {$keepout_y1 + $::env(BOTTOM_MARGIN)}]]

# East column: frame store on top, reorder buffer at the bottom
set east_x [expr {$core_x1 - $::env(EAST_MARGIN) - $tp_width}]
set txbuf_box [place_pair u_txbuf0 u_txbuf1 $east_x \
    [expr {$core_y1 - $::env(TOP_MARGIN) - 2 * $tp_height - $channel}]]
set rob_box [place_pair u_rob0 u_rob1 $east_x \
    [expr {$core_y0 + $::env(BOTTOM_MARGIN)}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

exclude_io_pin_region -region left:0-$keepout_y1
exclude_io_pin_region -region bottom:0-$keepout_x1

# Ethernet on the west edge, beside the channel of its context pair
set_io_pin_constraint -pin_names [ports s_axis_*] \
    -region left:[lindex $txctx_box 1]-[lindex $txctx_box 3]
set_io_pin_constraint -pin_names [ports m_axis_*] \
    -region left:[lindex $rxctx_box 1]-[lindex $rxctx_box 3]

# Registers and the forwarded register clock on the north edge, over the band
set band_x0 [lindex $txctx_box 2]
set band_x1 [lindex $txbuf_box 0]
set_io_pin_constraint -pin_names [concat [ports s_axil_*] clk_cfg_out] \
    -region top:$band_x0-$band_x1
set_io_pin_constraint -group -order -pin_names [list clk_cfg_out {*}[ports s_axil_*]]

# Carriers 0 to 3 from north to south, each led by its forwarded clock
set stretch [expr {$core_height / 4.0}]
for {set k 0} {$k < 4} {incr k} {
    set y1 [expr {$core_y1 - $k * $stretch}]
    set y0 [expr {$y1 - $stretch}]
    set group [list clk_car_out\[$k\] {*}[ports car${k}_*]]
    set_io_pin_constraint -pin_names $group -region right:$y0-$y1
    set_io_pin_constraint -group -order -pin_names $group
}

# Clock, resets and test pins on the south edge, clk_core beside the keep-out
set south_x1 [expr {$keepout_x1 + 0.25 * $core_width}]
set_io_pin_constraint -pin_names [concat [ports rst*] [ports scan_*] test_mode] \
    -region bottom:[expr {$keepout_x1 + 20}]-$south_x1
place_pin -pin_name clk_core -layer $::env(PIN_LAYER_VER) \
    -location [list [expr {$keepout_x1 + 5.04}] 0] -force_to_die_boundary

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER)

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Clock centre
# ---------------------------------------------------------------------------

# The divider, the clock muxes and the reset synchronizers stay in a small
# region in the middle of the band, so that all trees start there. It is
# made after the swap, which rebuilds the flops.
set centre_x [snap_x [expr {($band_x0 + $band_x1) / 2.0}]]
set centre_y [snap_y [expr {($core_y0 + $core_y1) / 2.0}]]
set half [expr {$::env(CLOCK_CENTRE) / 2.0}]
set centre [odb::dbRegion_create $block clock_centre]
odb::dbBox_create $centre [dbu [expr {$centre_x - $half}]] [dbu [expr {$centre_y - $half}]] \
    [dbu [expr {$centre_x + $half}]] [dbu [expr {$centre_y + $half}]]
foreach inst [$block getInsts] {
    if {[string match "u_clkgen.*" [$inst getName]]} {
        $centre addInst $inst
    }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set core_net [expr {$core_width * $core_height * (1.0 - $keepout_share)}]
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-28s %12.2f um" "core width"  $core_width]
puts $report [format "%-28s %12.2f um" "core height" $core_height]
puts $report [format "%-28s %12.2f um" "keep-out width"  [expr {$keepout_x1 - $core_x0}]]
puts $report [format "%-28s %12.2f um" "keep-out height" [expr {$keepout_y1 - $core_y0}]]
puts $report [format "%-28s %12.0f um2" "cell area, scan twins" $cell_area]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12d" "flops" $flop_count]
puts $report [format "%-28s %12.0f um2" "core less keep-out" $core_net]
puts $report [format "%-28s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_net}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-28s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
close $report

save_stage
