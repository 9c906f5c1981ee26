# ===========================================================================
# extra_crossing.tcl - routed DEF with one unlisted core to car crossing
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

proc find_register {block pattern} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "extra_crossing.tcl: no instance matches $pattern"
}

# A flop on the clk_car tree that captures the core domain's acquisition
# flag, which no crossing reads. Its reset is left open, so that the reset
# paths stay as they are.
set source [find_register $block {u_reseq.rx_acquiring$*}]
set car_register [find_register $block {u_clkgen.u_car_sync.stage1$*}]

set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set extra [odb::dbInst_create $block $master selftest_capture]
[$extra findITerm D] connect [[$source findITerm Q] getNet]
[$extra findITerm CLK] connect [[$car_register findITerm CLK] getNet]
$extra setLocation {*}[$car_register getLocation]
$extra setPlacementStatus PLACED

write_def $::env(BAD_DEF)
