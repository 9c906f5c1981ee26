# ===========================================================================
# scan_swap.tcl - every flop to its scan twin
# ===========================================================================

# The twin has two pins more (SCD, SCE), so the flop is rebuilt under its
# own name rather than swapped in place. SCE goes to scan_en now; SCD is
# joined when the chains are stitched after global placement.
set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_en   [$block findNet scan_en]
set swapped   0
array set twin $::env(SCAN_TWINS)

foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![info exists twin([$old_master getName])]} {
        continue
    }
    set name      [$inst getName]
    set location  [$inst getLocation]
    set status    [$inst getPlacementStatus]
    set nets      {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set new_inst [odb::dbInst_create $block [$db findMaster $twin([$old_master getName])] $name]
    foreach {pin net} $nets {
        [$new_inst findITerm $pin] connect $net
    }
    [$new_inst findITerm SCE] connect $scan_en
    if {$status ne "NONE"} {
        $new_inst setLocation {*}$location
        $new_inst setPlacementStatus $status
    }
    incr swapped
}

puts "scan swap: $swapped flops"
