# ===========================================================================
# ci_checks.tcl - constraints, macros and supplies after placement
# ===========================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(STAGE_IN)

set failures {}
set report [open $::env(REPORT) w]

# The first 20 failures of each item are listed, the rest only counted.
proc fail {item text} {
    lappend ::failures $item
    if {[incr ::failure_count($item)] <= 20} {
        puts $::report "FAIL $item: $text"
    }
}

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

# Each query of the SDC is wrapped, so that one that finds nothing is
# recorded with its words; -quiet queries are left alone.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::flow_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach command $queries {
    rename ::$command {}
    rename ::flow_$command ::$command
}
foreach query $unmatched {
    fail constraints "matches nothing: $query"
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ---------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [sta::redirect_string_end]

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}

# A forwarded clock port carries a clock, not data. An endpoint that only a
# set_max_delay reaches has a slack and counts as constrained.
# A spare flop's clock pin is tied low on purpose (specification, section
# 7.1); any other register without a clock fails.
proc spare_clock_tied {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || ![string match "spare_*" [[$iterm getInst] getName]]} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return 0
    }
    return [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]
}

set section ""
foreach line [split $setup_text \n] {
    if {[regexp {unconstrained endpoints} $line]} {
        set section unconstrained
        continue
    }
    if {[regexp {unclocked} $line]} {
        set section unclocked
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match " *" $line]} {
        continue
    }
    if {$section eq "unclocked"} {
        if {![spare_clock_tied $name]} {
            fail clocks "no clock reaches $name"
        }
        continue
    }
    if {$section ne "unconstrained" || $name in $clock_sources} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq "" || [get_property $object slack_max] eq "INF"} {
        fail endpoints "unconstrained endpoint $name"
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail macros "$name is off the manufacturing grid"
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMax] > [$box xMin] && [$box xMax] > [$area xMin] &&
            [$area yMax] > [$box yMin] && [$box yMax] > [$area yMin]} {
            fail macros "$name overlaps a placement blockage"
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
            [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

# Cells are not on their rows before detailed placement, so they are
# legalised in this session alone before the grid is traced.
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        fail supplies "$net grid does not reach every supply pin: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

foreach item [lsort [array names failure_count]] {
    if {$failure_count($item) > 20} {
        puts $report "FAIL $item: $failure_count($item) in all"
    }
}
puts $report "checked: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures] == 0} {
    puts $report "PASS constraints, endpoints, macros and supplies"
}
close $report
exit [expr {[llength $failures] > 0}]
