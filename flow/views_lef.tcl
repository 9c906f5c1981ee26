# ===========================================================================
# views_lef.tcl - LEF abstract of the routed block
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lef   $::env(VIEWS_LEF)

# Layers the block keeps to itself; TopMetal2 belongs to the chip.
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

# ---------------------------------------------------------------------------
# PLL keep-out
# ---------------------------------------------------------------------------

# The routing blockages of the floorplan mark the keep-out. Every block
# layer must have one, and all must cover the same box.
set keepout {}
foreach layer $block_layers {
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 1} {
        error "views_lef.tcl: [llength $boxes] routing blockages on $layer, expected the keep-out alone"
    }
    lappend keepout {*}$boxes
}
set keepout [lsort -unique $keepout]
if {[llength $keepout] != 1} {
    error "views_lef.tcl: the routing blockages differ between layers: $keepout"
}
lassign [lindex $keepout 0] hole_x0 hole_y0 hole_x1 hole_y1

set die [$block getDieArea]
if {$hole_x0 != [$die xMin] || $hole_y0 != [$die yMin]} {
    error "views_lef.tcl: the keep-out does not start at the southwest corner of the die"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $lef.raw

set file [open $lef.raw]
set text [read $file]
close $file

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

# Each block layer is covered in two boxes that leave the keep-out open, so
# that the chip can place the PLL there: one east of the keep-out over the
# full height, one above it.
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set obstructions "  OBS\n"
foreach layer $block_layers {
    append obstructions "    LAYER $layer ;\n"
    append obstructions "      RECT [um $hole_x1] [um [$die yMin]] $die_x1 $die_y1 ;\n"
    append obstructions "      RECT [um [$die xMin]] [um $hole_y1] [um $hole_x1] $die_y1 ;\n"
}
append obstructions "  END\n"

if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
    error "views_lef.tcl: no obstruction section in the written abstract"
}

set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.raw

puts "views_lef.tcl: $lef, keep-out [um $hole_x1] x [um $hole_y1] um left open"
