# ===========================================================================
# eco2_timing.tcl - changed paths of the second ECO, timed as sign-off
# ===========================================================================

source $::env(FLOW_DIR)/eco_timing.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# The changed paths end at the hold registers, whose D inputs the count
# stop's term reaches through the two loads that it took over.
read_db $::env(STAGE_IN)
set ends {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] &&
        [regexp {^u_reseq\.hold(_part|_count)?(\\\[\d+\\\])?\$} [$inst getName]]} {
        lappend ends "[$inst getName]/D"
    }
}
if {[llength $ends] != 19} {
    error "eco2_timing.tcl: [llength $ends] hold registers found, 19 expected"
}

# Sign-off's own extraction of the ECO's layout, scaled per corner
set spefs {}
foreach {corner pattern} {slow slow_* fast fast_*} {
    set found [glob -nocomplain -directory $::env(SPEF_DIR) $pattern.spef]
    if {[llength $found] != 1} {
        error "eco2_timing.tcl: no sign-off SPEF of the $corner corner in $::env(SPEF_DIR)"
    }
    dict set spefs $corner [lindex $found 0]
}

time_like_signoff $::env(STAGE_IN) $spefs $stage_dir/changed_paths.rpt {func shift} [lsort $ends]
