# ===========================================================================
# scan_stitch.tcl - scan chains by location and scan_en tree
# ===========================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set fanout  $::env(SCAN_FANOUT)

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_domain.tcl
source $::env(FLOW_DIR)/fanout_tree.tcl

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq "unknown"} {
        error "scan stitch: no clock domain for [$inst getName]"
    }
    lappend flops($domain) $inst
    lappend scan_flops $inst
}

# ---------------------------------------------------------------------------
# Chains for each domain
# ---------------------------------------------------------------------------

# Every domain gets one chain, and each further chain goes to the domain
# whose chains are longest, so that the core domain takes most of them.
set domains [lsort [array names flops]]
foreach domain $domains {
    set chains($domain) 1
}
for {set given [llength $domains]} {$given < $::env(SCAN_CHAINS)} {incr given} {
    set longest [lindex $domains 0]
    foreach domain $domains {
        if {[llength $flops($domain)] * $chains($longest) > [llength $flops($longest)] * $chains($domain)} {
            set longest $domain
        }
    }
    incr chains($longest)
}

# A domain is cut into bands of equal flop count from south to north, and
# each band is walked as a snake of 40 um strips from west to east.
proc order_by_location {insts bands} {
    set placed {}
    foreach inst $insts {
        lappend placed [list $inst {*}[center $inst]]
    }
    set placed [lsort -integer -index 2 $placed]
    set size [expr {int(ceil(double([llength $placed]) / $bands))}]
    set strip [dbu 40]
    set result {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $placed [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set keyed {}
        foreach member $members {
            lassign $member inst x y
            set column [expr {$x / $strip}]
            set along [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $inst $column $along]
        }
        set chain {}
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend chain [lindex $entry 0]
        }
        lappend result $chain
    }
    return $result
}

proc is_sync_first_stage {inst} {
    return [string match "*_sync.stage1*" [$inst getName]]
}

set all_chains {}
set chain_domains {}
foreach domain {core cfg car} {
    if {![info exists flops($domain)]} {
        continue
    }
    foreach chain [order_by_location $flops($domain) $chains($domain)] {
        # The chain must not end on a reset synchronizer's first stage.
        if {[is_sync_first_stage [lindex $chain end]]} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }
        lappend all_chains $chain
        lappend chain_domains $domain
    }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}

set out_buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
set index 0
foreach chain $all_chains {
    set scan_in  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]

    [[lindex $chain 0] findITerm SCD] connect $scan_in
    for {set k 1} {$k < [llength $chain]} {incr k} {
        [[lindex $chain $k] findITerm SCD] connect [output_net [lindex $chain [expr {$k - 1}]]]
    }

    # The RTL ties scan_out low; the tie cell gives way to a buffer from the
    # chain's last flop.
    foreach iterm [$scan_out getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[llength [$tie getITerms]] > 0 && [string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_buf_$index"]
    [$buffer findITerm A] connect [output_net [lindex $chain end]]
    [$buffer findITerm X] connect $scan_out
    $buffer setLocation {*}[center [lindex $chain end]]
    $buffer setPlacementStatus PLACED
    incr index
}

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------

set sce_pins {}
foreach inst $scan_flops {
    lappend sce_pins [$inst findITerm SCE]
}
lassign [build_fanout_tree [$block findNet scan_en] $sce_pins scan_en \
    [$db findMaster $::env(SCAN_BUFFER)] $fanout] buffers level

global_connect

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set report [open $::stage_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %8s  %-40s %s" chain domain flops first last]
set index 0
foreach chain $all_chains domain $chain_domains {
    puts $report [format "%-6d %-8s %8d  %-40s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
puts $report "scan_en tree: $buffers buffers in $level levels"
close $report
