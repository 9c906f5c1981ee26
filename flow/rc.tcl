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
source $::env(FLOW_DIR)/lef_cuts.tcl
dict for {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
