# ===========================================================================
# fanout_tree.tcl - buffer trees filled to the fanout limit
# ===========================================================================

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads are grouped by recursive halving along the longer side, level by
# level up to the source net. Each cut falls on a multiple of the fanout, so
# that every buffer but one a level drives exactly that many pins.
proc split_by_location {loads fanout} {
    set count [llength $loads]
    if {$count <= $fanout} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set half [expr {(($groups + 1) / 2) * $fanout}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                   [split_by_location [lrange $sorted $half end] $fanout]]
}

# Builds the tree from source_net to the given input pins and returns the
# number of buffers. The tree is kept out of repair, which would rebuild it
# at about half the fanout.
proc build_fanout_tree {source_net iterms prefix master fanout} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm $iterms {
        lappend loads [list $iterm {*}[center [$iterm getInst]]]
    }

    set level 0
    set buffers 0
    set kept {}
    while {[llength $loads] > $fanout} {
        set next {}
        set group_index 0
        foreach group [split_by_location $loads $fanout] {
            set name "${prefix}_buf_${level}_${group_index}"
            set net [odb::dbNet_create $block "${prefix}_${level}_${group_index}"]
            set buffer [odb::dbInst_create $block $master $name]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            lappend kept $name [$net getName]
            incr group_index
            incr buffers
        }
        set loads $next
        incr level
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $source_net
    }

    foreach name $kept {
        set_dont_touch [list $name]
    }
    return [list $buffers $level]
}
