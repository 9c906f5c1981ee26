# ===========================================================================
# common.tcl - libraries and layers shared by every stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Paths of the stage
# ---------------------------------------------------------------------------

set top        $::env(TOP)
set stage_dir  $::env(STAGE_DIR)
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc load_stage {db} {
    read_db $db
    read_sdc $::env(FLOW_SDC)
    source $::env(RC_FILE)
    set_dont_use $::env(DONT_USE)
}

proc save_stage {} {
    write_db  $::stage_dir/$::top.odb
    write_def $::stage_dir/$::top.def
}
