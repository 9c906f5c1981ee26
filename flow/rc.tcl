# ===========================================================================
# rc.tcl - wire and via parasitics of the layout stages
# ===========================================================================

# Wires as the platform's RC file sets them
source $::env(PLATFORM_RC_FILE)

# The platform's file also gives Via1 to Via4 2 ohms a cut against the
# technology LEF's 20, and writes that into the database, from which
# extraction takes it. Clock nets then lose most of their via resistance and
# the fast corner's hold reads up to 70 ps better than sign-off, which uses
# the LEF. Every cut layer gets the LEF's value back, in the estimates
# (kilohms) and in the database (ohms).
set rc_lef [open $::env(TECH_LEF)]
set rc_layer ""
set rc_type  ""
set rc_cuts  {}
while {[gets $rc_lef line] >= 0} {
    if {![regexp {^\s*(\S+)\s*([^\s;]*)} $line -> keyword value]} {
        continue
    }
    switch -- $keyword {
        LAYER      { set rc_layer $value; set rc_type "" }
        TYPE       { set rc_type $value }
        RESISTANCE { if {$rc_type eq "CUT"} { dict set rc_cuts $rc_layer $value } }
        END        { if {$value eq $rc_layer} { set rc_layer "" } }
    }
}
close $rc_lef
if {![dict exists $rc_cuts Via1]} {
    error "rc.tcl: no cut resistance of Via1 in $::env(TECH_LEF)"
}

dict for {layer ohms} $rc_cuts {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
