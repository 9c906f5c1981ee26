# ===========================================================================
# tie_cells.tcl - shared tie cells at the SRAM pins
# ===========================================================================

# Synthesis ties the macros' BIST, bit-mask and fixed control pins through a
# few tie cells and buffer trees, and placement repair would give each pin a
# tie cell of its own. Here neighbouring pins of one macro and one value
# share a tie cell, up to the fanout limit and within a short span, and the
# ties are kept out of repair.
set block      [ord::get_db_block]
set db         [ord::get_db]
set tie_fanout $::env(TIE_FANOUT)
set tie_span   [dbu $::env(TIE_SPAN)]
set tie_gap    [dbu $::env(TIE_GAP)]

proc tie_value {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell eq "sg13g2_tiehi"} {
        return 1
    }
    if {$cell eq "sg13g2_tielo"} {
        return 0
    }
    if {[string match "sg13g2_buf_*" $cell]} {
        return [tie_value [[$inst findITerm A] getNet]]
    }
    return ""
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Constant pins of each macro
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set value [tie_value $net]
        if {$value eq ""} {
            continue
        }
        lappend pins([$inst getName],$value) [list $iterm {*}[pin_centre $iterm]]
        set emptied([$net getName]) 1
    }
}

# ---------------------------------------------------------------------------
# Groups along the pin edge
# ---------------------------------------------------------------------------

set masters [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
set outputs [dict create 0 L_LO 1 L_HI]
set created 0
set tied    0

proc new_tie {macro value members} {
    set name "tie_${::created}_$value"
    set tie [odb::dbInst_create $::block [dict get $::masters $value] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    [$tie findITerm [dict get $::outputs $value]] connect $net
    set sum_x 0
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
        incr sum_x [lindex $member 1]
    }
    # The tie stands in the channel in front of its pins, clear of the halo.
    set box [$macro getBBox]
    set pin_y [lindex $members 0 2]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - $::tie_gap}]
    } else {
        set y [expr {[$box yMax] + $::tie_gap}]
    }
    $tie setLocation [expr {$sum_x / [llength $members]}] $y
    $tie setPlacementStatus PLACED
    set_dont_touch [list $name]
    set_dont_touch [list "${name}_net"]
    incr ::created
    incr ::tied [llength $members]
}

foreach key [lsort [array names pins]] {
    lassign [split $key ,] macro_name value
    set macro [$block findInst $macro_name]
    set group {}
    foreach member [lsort -integer -index 1 $pins($key)] {
        if {[llength $group] == $tie_fanout ||
            ([llength $group] > 0 && [lindex $member 1] - [lindex $group 0 1] > $tie_span)} {
            new_tie $macro $value $group
            set group {}
        }
        lappend group $member
    }
    if {[llength $group] > 0} {
        new_tie $macro $value $group
    }
}

# ---------------------------------------------------------------------------
# Buffers and ties left without loads
# ---------------------------------------------------------------------------

# Each net whose macro pins moved is followed back to its driver. A buffer
# or tie cell left without loads goes, and then so may the one before it.
set removed 0
set queue [array names emptied]
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![string match "sg13g2_buf_*" $cell] && ![string match "sg13g2_tie*" $cell]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend queue [[$input getNet] getName]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}

puts "tie cells: $tied macro pins on $created shared tie cells, $removed cells without loads removed"
