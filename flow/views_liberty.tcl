# ===========================================================================
# views_liberty.tcl - ports of the block's Liberty views
# ===========================================================================

set top    $::env(TOP)
set report [open $::env(READ_REPORT).new w]

proc each {iterator} {
    set found {}
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

foreach lib $::env(READ_LIBS) {
    set known {}
    foreach library [get_libs -quiet *] {
        lappend known [get_full_name $library]
    }
    read_liberty $lib
    set added {}
    foreach library [get_libs *] {
        if {[get_full_name $library] ni $known} {
            lappend added $library
        }
    }
    if {[llength $added] != 1} {
        error "views_liberty.tcl: $lib gave [llength $added] libraries"
    }
    set cell [[lindex $added 0] find_liberty_cell $top]
    if {$cell eq "NULL"} {
        error "views_liberty.tcl: $lib has no cell $top"
    }
    puts $report "liberty [file tail $lib]"

    # Bus ports are given bit by bit, as the other views name them.
    foreach port [each [$cell liberty_port_iterator]] {
        set bits [list $port]
        if {[$port is_bus]} {
            set bits [each [$port member_iterator]]
            puts $report "bus [$port bus_name] [llength $bits]"
        }
        foreach bit $bits {
            set kind pin
            if {[$bit is_pwr_gnd]} {
                set kind supply
            }
            puts $report "$kind [$bit name] [sta::liberty_port_direction $bit]"
        }
    }
}

puts $report end
close $report
file rename -force $::env(READ_REPORT).new $::env(READ_REPORT)
