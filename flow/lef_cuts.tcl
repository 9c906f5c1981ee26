# ===========================================================================
# lef_cuts.tcl - cut resistance of the technology LEF
# ===========================================================================

# Ohms a cut of every cut layer that gives one
proc lef_cut_resistances {lef} {
    set file [open $lef]
    set layer ""
    set type  ""
    set cuts  {}
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*(\S+)\s*([^\s;]*)} $line -> keyword value]} {
            continue
        }
        switch -- $keyword {
            LAYER      { set layer $value; set type "" }
            TYPE       { set type $value }
            RESISTANCE { if {$type eq "CUT"} { dict set cuts $layer $value } }
            END        { if {$value eq $layer} { set layer "" } }
        }
    }
    close $file
    if {![dict exists $cuts Via1]} {
        error "lef_cuts.tcl: no cut resistance of Via1 in $lef"
    }
    return $cuts
}
