# ===========================================================================
# pin_on_wrong_side.tcl - placed DEF with s_axis_tvalid on the east edge
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set bterm [$block findBTerm s_axis_tvalid]
set layer [[[ord::get_db] getTech] findLayer Metal3]

# The pin keeps its height and moves to the middle of the east edge.
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 720}] [expr {$y - 100}] [$die xMax] [expr {$y + 100}]
$bpin setPlacementStatus PLACED

write_def $::env(BAD_DEF)
