# ===========================================================================
# one_corner.tcl - views of one corner and scaled parasitics
# ===========================================================================

# Views of one corner, for sessions that must not mix corners
proc read_corner_views {corner} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    foreach lib $libs {
        read_liberty $lib
    }
    set_thread_count $::env(THREADS)
    source $::env(TIMING_HOOK)
}

# A copy of a nominal SPEF with its capacitance unit scaled as sign-off
# scales it at the corner
proc scaled_spef {spef corner} {
    set scale $::env(RC_SCALE_[string toupper $corner])
    set copy [file rootname $spef].$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -q -m1 "^\\*C_UNIT $scale PF" $copy}]} {
        error "one_corner.tcl: no capacitance unit to scale in $spef"
    }
    return $copy
}
