# ===========================================================================
# clock_domain.tcl - clock domain of a register's clock net
# ===========================================================================

# A clock net is traced back through buffers, inverters and clock gates to
# the clock mux of its domain in the clock generator: core, cfg or car.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_domain {net} {
    if {[info exists ::domain_of_net($net)]} {
        return $::domain_of_net($net)
    }
    set domain unknown
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if {[regexp {u_(core|cfg|car)_mux} $name -> found]} {
            set domain $found
        } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $cell]} {
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            if {[$input getNet] ne "NULL"} {
                set domain [clock_domain [$input getNet]]
            }
        }
    }
    set ::domain_of_net($net) $domain
    return $domain
}

# The registers that make the divided clocks are their roots, not sinks of
# the core tree.
proc divided_root {inst_name} {
    return [regexp {^u_clkgen\.div_(cfg|car)\M} $inst_name]
}
