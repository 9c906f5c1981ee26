# ===========================================================================
# spare_cells.tcl - spare cell clusters for metal-only ECOs
# ===========================================================================

# Sourced after global placement. The core is cut into square bins, and
# every bin that holds logic or a port gets one cluster at the placed cell
# or port nearest its centroid. Each cluster takes the table's base mix of every kind, and the
# rest of each kind's count goes to the clusters by weight: the bin's cells,
# with the cells of the named units counted several times over.
set block   [ord::get_db_block]
set db      [ord::get_db]
set pitch   [dbu $::env(SPARE_PITCH)]
set units   $::env(SPARE_UNITS)
set boost   $::env(SPARE_UNIT_WEIGHT)

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set spare_kinds {}
set table [open $::env(SPARE_TABLE)]
while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "spare table: cannot read '$line'"
    }
    lassign $line kind master base count reach
    if {[$db findMaster $master] eq "NULL"} {
        error "spare table: no cell $master"
    }
    lappend spare_kinds [list $kind $master $base $count]
}
close $table

# ---------------------------------------------------------------------------
# Logic by bin
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set x0   [$core xMin]
set y0   [$core yMin]
set columns [expr {([$core xMax] - $x0 + $pitch - 1) / $pitch}]
set rows    [expr {([$core yMax] - $y0 + $pitch - 1) / $pitch}]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set bin [expr {($y - $y0) / $pitch}],[expr {($x - $x0) / $pitch}]
    set weight 1
    foreach unit $units {
        if {[string match "$unit.*" [$inst getName]]} {
            set weight [expr {1 + $boost}]
        }
    }
    lappend bin_cells($bin) [list $x $y]
    dict incr bin_weights $bin $weight
}

# Ports count as logic, because placement and the clock tree put their
# buffers beside them, where a bin can otherwise be empty.
set inset [dbu 5]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $x0 + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $y0 + $inset), [$core yMax] - $inset)}]
        set bin [expr {($y - $y0) / $pitch}],[expr {($x - $x0) / $pitch}]
        lappend bin_cells($bin) [list $x $y]
        dict incr bin_weights $bin 1
    }
}

# Clusters in order of weight, heaviest first, each at the placed cell or
# port nearest its bin's centroid, so that it lands among rows and not on a
# macro
set clusters {}
foreach bin [array names bin_cells] {
    set sum_x 0
    set sum_y 0
    foreach point $bin_cells($bin) {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set centre_x [expr {$sum_x / [llength $bin_cells($bin)]}]
    set centre_y [expr {$sum_y / [llength $bin_cells($bin)]}]
    set best {}
    set best_distance {}
    foreach point $bin_cells($bin) {
        set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    lappend clusters [list $bin [dict get $bin_weights $bin] {*}$best]
}
set clusters [lsort -integer -decreasing -index 1 [lsort -index 0 $clusters]]
set cluster_count [llength $clusters]
set total_weight 0
foreach cluster $clusters {
    incr total_weight [lindex $cluster 1]
}

# ---------------------------------------------------------------------------
# Share of each kind
# ---------------------------------------------------------------------------

# Largest remainder, so that every count is met exactly. A kind with a base
# of 0 goes only to the heaviest clusters.
foreach entry $spare_kinds {
    lassign $entry kind master base count
    set rest [expr {$count - $base * $cluster_count}]
    if {$rest < 0} {
        error "spare table: $count $kind cells cannot give $base to each of $cluster_count clusters"
    }
    set given 0
    set remainders {}
    for {set index 0} {$index < $cluster_count} {incr index} {
        set exact [expr {double($rest) * [lindex $clusters $index 1] / $total_weight}]
        set spare_share($kind,$index) [expr {$base + int($exact)}]
        incr given [expr {int($exact)}]
        lappend remainders [list $index [expr {$exact - int($exact)}]]
    }
    foreach remainder [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$rest - $given - 1}]] {
        incr spare_share($kind,[lindex $remainder 0])
    }
}

# ---------------------------------------------------------------------------
# Cells, ties and placement
# ---------------------------------------------------------------------------

# Every input is tied low through tie cells within the fanout limit, and
# outputs stay unconnected. A flop sees no clock and is held in reset, so it
# loads no clock tree and holds a known state. Gates are kept out of repair
# and removal; flops are left to the tree builder, which skips them.
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout $::env(TIE_FANOUT)
set row_width  [dbu $::env(SPARE_ROW_WIDTH)]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spare_count 0
set spare_ties  0

for {set index 0} {$index < $cluster_count} {incr index} {
    lassign [lindex $clusters $index] bin weight site_x site_y
    set x $site_x
    set y $site_y
    set inputs {}
    set kept   {}
    foreach entry $spare_kinds {
        lassign $entry kind master
        set master [$db findMaster $master]
        for {set number 0} {$number < $spare_share($kind,$index)} {incr number} {
            set name "spare_${index}_${kind}_$number"
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            if {$x - $site_x > $row_width} {
                set x $site_x
                incr y $row_height
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {![$master isSequential]} {
                lappend kept $name
            }
            incr spare_count
        }
    }
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set name "spare_${index}_tie_[expr {$first / $tie_fanout}]"
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr x [$tie_master getWidth]
        lappend kept $name "${name}_net"
        incr spare_ties
    }
    foreach name $kept {
        set_dont_touch [list $name]
    }
}
global_connect

set report [open $stage_dir/spare_cells.rpt w]
puts $report "Spare clusters: $cluster_count, spare cells: $spare_count, tie cells: $spare_ties"
puts $report [format "%-12s %-18s %6s %6s %6s" kind cell count least most]
foreach entry $spare_kinds {
    lassign $entry kind master base count
    set placed 0
    set least 1000000
    set most  0
    for {set index 0} {$index < $cluster_count} {incr index} {
        incr placed $spare_share($kind,$index)
        set least [expr {min($least, $spare_share($kind,$index))}]
        set most  [expr {max($most, $spare_share($kind,$index))}]
    }
    puts $report [format "%-12s %-18s %6d %6d %6d" $kind $master $placed $least $most]
}
close $report
