# ===========================================================================
# views_netlist.tcl - final netlist written from the routed layout
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# ---------------------------------------------------------------------------
# Physical cells
# ---------------------------------------------------------------------------

# Fill and any other cell without a signal pin stays out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
puts "views_netlist.tcl: $::env(VIEWS_NETLIST), $removed physical cells left out"
