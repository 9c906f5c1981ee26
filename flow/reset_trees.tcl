# ===========================================================================
# reset_trees.tcl - buffer trees of the register reset nets
# ===========================================================================

# Each synchronized reset drives the reset pins of thousands of registers.
# Its tree is built here once at the fanout limit, after global placement,
# rather than left to repair. Resets tied inactive are served by tie cells.
set block  [ord::get_db_block]
set reset_master [[ord::get_db] findMaster $::env(RESET_BUFFER)]
set fanout $::env(SCAN_FANOUT)

set report [open $::stage_dir/reset_trees.rpt w]
puts $report [format "%-36s %8s %8s %7s" net pins buffers levels]
set index 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set reset_pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend reset_pins $iterm
        }
    }
    if {$driver eq "NULL" || [llength $reset_pins] <= $::env(RESET_TREE_LOADS) ||
        [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [build_fanout_tree $net $reset_pins "reset_$index" $reset_master $fanout] buffers levels
    puts $report [format "%-36s %8d %8d %7d" [$net getName] [llength $reset_pins] $buffers $levels]
    incr index
}
close $report

# The new buffers join the supplies here, as the scan stitch's did.
global_connect
