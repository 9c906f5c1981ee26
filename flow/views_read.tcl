# ===========================================================================
# views_read.tcl - LEF, netlist and SPEF views as the chip reads them
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set top    $::env(TOP)
set report [open $::env(READ_REPORT).new w]

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc box {shape} {
    return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

if {$::env(READ_LEF) ne ""} {
    read_lef $::env(READ_LEF)
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "views_read.tcl: $::env(READ_LEF) has no macro $top"
    }
    puts $report "lef size [um [$master getWidth]] [um [$master getHeight]]"
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        puts $report "lef pin $name [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                puts $report "lef shape $name [[$shape getTechLayer] getName] [box $shape]"
            }
        }
    }
    foreach shape [$master getObstructions] {
        puts $report "lef obs [[$shape getTechLayer] getName] [box $shape]"
    }
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $top

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    puts $report "netlist port [$bterm getName] [string tolower [$bterm getIoType]]"
}
puts $report "netlist instances [llength [$block getInsts]]"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# A driver without parasitics counts only where its net reaches another
# pin; unused macro outputs have no net to extract.
if {$::env(READ_SPEF) ne ""} {
    read_spef $::env(READ_SPEF)
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    if {[regexp -all {Found \d+} $text] != 2} {
        error "views_read.tcl: report_parasitic_annotation not understood"
    }
    set unannotated 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set iterm [$block findITerm $name]
        set bterm [$block findBTerm $name]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        } elseif {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            error "views_read.tcl: unannotated driver $name not found"
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts $report "spef unannotated $name"
            incr unannotated
        }
    }
    puts $report "spef nets [llength [$block getNets]] unannotated $unannotated"
}

puts $report end
close $report
file rename -force $::env(READ_REPORT).new $::env(READ_REPORT)
