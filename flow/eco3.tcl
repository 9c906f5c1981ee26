# ===========================================================================
# eco3.tcl - patched logic brought into the routed release
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set route_args [list -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) \
                    -or_seed $::env(ROUTE_SEED)]
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Timing before
# ---------------------------------------------------------------------------

# The release's extraction, for the resequencer's loop of head select and
# E advance (expected number to expected number) and the worst paths
read_routed_parasitics $::env(PARASITICS_DIR)
proc report_loop {file title} {
    set cells [get_cells u_reseq.expected*]
    set report [open $file a]
    puts $report $title
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay max -corner $corner -from $cells -to $cells] 0]
        puts $report [format "  %-5s E loop setup slack %8.3f ns, %s to %s" $corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    close $report
}
file delete $stage_dir/loop.rpt
report_loop $stage_dir/loop.rpt "release, extracted"
report_summary $stage_dir/eco_summary.rpt "release, extracted"

# Cells of the release, locked around each placement so that only the
# ECO's cells move
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

proc lock_start {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && ![$inst isFixed]} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

proc place_new {} {
    set locked [lock_start]
    detailed_placement
    unlock $locked
    check_placement
}

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# Gates and registers to add and endpoints to reconnect, from the patched
# synthesis against the release's (flow/eco_plan.py)
set gates {}
set critical [dict create]
set leaves {}
set endpoints {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line \t] kind name master pins
    switch $kind {
        gate     { lappend gates [list $name $master $pins] }
        critical { lappend gates [list $name $master $pins]; dict set critical $name 1 }
        leaf    { lappend leaves [list $name $master $pins] }
        connect { lappend endpoints [list $name $master $pins] }
        gone    { error "eco3.tcl: the patch removes register $name, which the stage does not take" }
    }
}
close $file
puts "plan: [llength $gates] gates, [llength $leaves] registers, [llength $endpoints] endpoints"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Release net of a reference, and the point of its driver
proc release_net {ref} {
    if {[regexp {^pin:(.*)/(\w+)$} $ref match name pin]} {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "eco3.tcl: no cell $name in the release database"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco3.tcl: $name/$pin is unconnected"
        }
        return $net
    }
    if {[regexp {^port:(.*)$} $ref match name]} {
        return [[$::block findBTerm $name] getNet]
    }
    error "eco3.tcl: reference $ref is not in the release"
}

proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# ---------------------------------------------------------------------------
# Positions
# ---------------------------------------------------------------------------

# Each new cell sits at the mean of the drivers of the release nets that it
# reads, the release cells that it drives and its new neighbours, refined
# over a few passes.
set new_cells [concat $gates $leaves]
set neighbours [dict create]
set anchors [dict create]
foreach cell $new_cells {
    lassign $cell name master pins
    dict set anchors $name {}
    dict set neighbours $name {}
}
foreach cell $new_cells {
    lassign $cell name master pins
    foreach pair $pins {
        regexp {^(\w+)=(.*)$} $pair match pin ref
        if {[regexp {^new:(.*)/\w+$} $ref match other]} {
            dict lappend neighbours $name $other
            dict lappend neighbours $other $name
        } elseif {![string match tie:* $ref]} {
            set point [net_point [release_net $ref]]
            if {$point ne ""} {
                dict lappend anchors $name $point
            }
        }
    }
}
foreach endpoint $endpoints {
    lassign $endpoint name pin ref
    if {[regexp {^new:(.*)/\w+$} $ref match other] && $name ne "port"} {
        dict lappend anchors $other [centre [$block findInst $name]]
    }
}

set position [dict create]
foreach cell $new_cells {
    set name [lindex $cell 0]
    set points [dict get $anchors $name]
    if {[llength $points] == 0} {
        set points [list [list [expr {[[$block getDieArea] xMax] / 2}] [expr {[[$block getDieArea] yMax] / 2}]]]
    }
    dict set position $name [lindex $points 0]
}
proc mean_point {name} {
    set points [dict get $::anchors $name]
    foreach other [dict get $::neighbours $name] {
        lappend points [dict get $::position $other]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}
for {set pass 0} {$pass < 12} {incr pass} {
    foreach cell $new_cells {
        dict set position [lindex $cell 0] [mean_point [lindex $cell 0]]
    }
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# A gate takes a free spare of its function within the spare reach of its
# position; a spare is free while each input is on its cluster's tie net.
# Gates of the resequencer's loop take new cells beside their neighbours,
# because a spare in reach can add its wire to the loop.
set spare_master [dict create]
set file [open $::env(SPARE_TABLE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*#} $line] || [llength $line] != 5} {
        continue
    }
    set master [lindex $line 1]
    dict set spare_master [regsub {_\d+$} $master ""] $master
}
close $file

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
            return 0
        }
    }
    return 1
}

set free [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]
        && [string first _tie_ [$inst getName]] < 0 && [is_free $inst]} {
        dict lappend free $master $inst
    }
}

# A spare is taken only while its cluster keeps another free spare of its
# kind, so that every kind stays within reach of every cell for the next
# change.
proc cluster_of {inst} {
    regexp {^spare_(\d+)_} [$inst getName] match cluster
    return $cluster
}

proc cluster_count {master cluster} {
    set count 0
    foreach inst [dict get $::free $master] {
        if {[cluster_of $inst] == $cluster} {
            incr count
        }
    }
    return $count
}

set reach [dbu $::env(ECO_SPARE_REACH)]
proc take_spare {master x y} {
    if {![dict exists $::free $master]} {
        return ""
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $::free $master] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $::reach && ($best eq "" || $distance < $best_distance)
            && [cluster_count $master [cluster_of $inst]] >= 2} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    }
    return $best
}

remove_fillers
global_route -start_incremental

set instance_of [dict create]
set change_lines {}
set touched {}
set index 0
foreach cell $gates {
    lassign $cell name master pins
    lassign [dict get $position $name] x y
    set function [regsub {_\d+$} $master ""]
    set spare ""
    if {[dict exists $spare_master $function] && ![dict exists $critical $name]} {
        set spare [take_spare [dict get $spare_master $function] $x $y]
    }
    if {$spare ne ""} {
        $spare setDoNotTouch 0
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set tie [$iterm getNet]
                lappend touched $tie
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch 1
            }
        }
        dict set instance_of $name $spare
        lassign [centre $spare] spare_x spare_y
        lappend change_lines [list spare $name $master [$spare getName] [microns $spare_x] [microns $spare_y]]
        dict set position $name [list $spare_x $spare_y]
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] [format "eco3_%04d" $index]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set instance_of $name $inst
        lappend change_lines [list added $name $master [$inst getName] [microns $x] [microns $y]]
    }
    incr index
}

# New registers are scan flops, stitched below. Their names escape the
# brackets as the release's registers do, so that the netlist and SPEF
# writers keep each name whole.
foreach cell $leaves {
    lassign $cell name master pins
    lassign [dict get $position $name] x y
    set scan_master [regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set instance_of $name $inst
    lappend change_lines [list register $name $scan_master [$inst getName] [microns $x] [microns $y]]
}
place_new

# cells of the patch by their names in the database
set new_names [dict create]
dict for {name inst} $instance_of {
    dict set new_names [$inst getName] 1
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# A new load of a release signal goes on the nearest net of the signal's
# buffer tree that has room below the fanout limit; a clock pin only on a
# leaf net of the tree (no buffer below it) that already clocks scan
# registers, so that the tree's upper nets keep their loads and wires.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc clocks_registers {net} {
    if {[string match eco3_clkbuf_*_net [$net getName]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc attach_net {net x y {clock 0}} {
    set best ""
    set best_cost 0
    set branch ""
    set branch_cost 0
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] candidate depth
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$candidate getName]]} {
            continue
        }
        dict set seen [$candidate getName] 1
        set point [net_point $candidate]
        set room [expr {$point ne "" && [load_count $candidate] < $::env(ECO_MAX_FANOUT)}]
        if {$room} {
            lassign $point net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        }
        if {$room && (!$clock || ([clocks_registers $candidate] && $distance <= $::clock_reach))} {
            set cost [expr {$distance + $depth * [dbu 40]}]
            if {$best eq "" || $cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        set leaf_buffer ""
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$depth + 1}]]
                    if {[clocks_registers $output]} {
                        set leaf_buffer $inst
                    }
                }
            }
        }
        if {$clock && $room && $leaf_buffer ne "" && ($branch eq "" || $distance < $branch_cost)} {
            set branch [list $candidate $leaf_buffer]
            set branch_cost $distance
        }
    }
    if {$best ne ""} {
        return $best
    }
    if {!$clock} {
        return $net
    }

    # No leaf within reach has room: a new leaf buffer, of its siblings'
    # master, goes on the nearest net that drives leaf buffers.
    if {$branch eq ""} {
        error "eco3.tcl: no branch of [$net getName] has room for another leaf buffer"
    }
    lassign $branch parent sibling
    set buffer [odb::dbInst_create $::block [$sibling getMaster] [format "eco3_clkbuf_%02d" [llength $::clock_buffers]]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $::block "[$buffer getName]_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    lappend ::clock_buffers [$buffer getName]
    lappend ::touched $parent $leaf
    return $leaf
}
set clock_reach [dbu 100]
set clock_buffers {}

set new_nets [dict create]
proc new_net {ref} {
    if {![dict exists $::new_nets $ref]} {
        regexp {^new:(.*)/(\w+)$} $ref match name pin
        set net [odb::dbNet_create $::block [format "eco3_net_%04d" [dict size $::new_nets]]]
        [[dict get $::instance_of $name] findITerm $pin] connect $net
        dict set ::new_nets $ref $net
        lappend ::touched $net
    }
    return [dict get $::new_nets $ref]
}

# A constant input gets a tie cell of its own beside the pin
proc tie_net {iterm value} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $::block [$::db findMaster $master] [format "eco3_tie_%02d" [llength $::ties]]]
    lassign [centre [$iterm getInst]] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "[$tie getName]_net"]
    [$tie findITerm $pin] connect $net
    lappend ::ties [$tie getName]
    return $net
}
set ties {}

proc connect_pin {iterm ref {clock 0}} {
    if {[string match new:* $ref]} {
        set net [new_net $ref]
    } elseif {[regexp {^tie:([01])$} $ref match value]} {
        set net [tie_net $iterm $value]
    } else {
        lassign [centre [$iterm getInst]] x y
        set net [attach_net [release_net $ref] $x $y $clock]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::old_nets $old
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

set old_nets {}
foreach cell $new_cells {
    lassign $cell name master pins
    set inst [dict get $instance_of $name]
    foreach pair $pins {
        regexp {^(\w+)=(.*)$} $pair match pin ref
        connect_pin [$inst findITerm $pin] $ref [expr {$pin eq "CLK"}]
    }
}
foreach endpoint $endpoints {
    lassign $endpoint name pin ref
    if {$name eq "port"} {
        error "eco3.tcl: the patch changes output port $pin, which the stage does not take"
    }
    connect_pin [[$block findInst $name] findITerm $pin] $ref
}

# Used spares are kept out of repair and removal again
foreach line $change_lines {
    if {[lindex $line 0] eq "spare"} {
        [$block findInst [lindex $line 3]] setDoNotTouch 1
    }
}

# Scan: each new register goes into a chain ahead of the nearest register
# on its clock leaf (or, on a new leaf, on the leaves beside it), and takes
# the scan enable from the nearest branch.
set scan_en [[$block findBTerm scan_en] getNet]
set stitched {}
foreach cell $leaves {
    set name [lindex $cell 0]
    set inst [dict get $instance_of $name]
    lassign [centre $inst] x y
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_nets [list $leaf]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [string match eco3_clkbuf_* [[$iterm getInst] getName]]} {
            foreach sibling [[[[$iterm getInst] findITerm A] getNet] getITerms] {
                if {[$sibling isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[[$sibling getInst] getMaster] getName]]} {
                    lappend leaf_nets [[[$sibling getInst] findITerm X] getNet]
                }
            }
        }
    }
    set next ""
    set next_distance 0
    foreach iterm [concat {*}[lmap net $leaf_nets {$net getITerms}]] {
        set other [$iterm getInst]
        if {$other eq $inst || [dict exists $new_names [$other getName]] || [$other findITerm SCD] eq "NULL"} {
            continue
        }
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$next eq "" || $distance < $next_distance} {
            set next $other
            set next_distance $distance
        }
    }
    if {$next eq ""} {
        error "eco3.tcl: no scan register on the clock leaf of $name"
    }
    set scan_input [$next findITerm SCD]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $chain_net
    if {[[$inst findITerm Q] getNet] eq "NULL"} {
        [$inst findITerm Q] connect [odb::dbNet_create $block [format "eco3_scan_%02d" [llength $stitched]]]
    }
    $scan_input connect [[$inst findITerm Q] getNet]
    lappend touched $chain_net [[$inst findITerm Q] getNet]
    connect_pin [$inst findITerm SCE] port:scan_en
    lappend stitched [list $name [$next getName]]
}

# Tie cells and anything else new since the first placement
place_new

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------

# Gates of the release whose outputs no longer reach a load are removed,
# back to the registers and ports. Spares and registers stay.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]
        || [$inst isFixed] || [dict exists $::new_names [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            return 0
        }
    }
    return 1
}

set removed {}
set queue [lsort -unique $old_nets]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[load_count $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![removable $inst]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set input [$pin getNet]
            if {$input ne "NULL" && [$pin isInputSignal] && [$input getSigType] eq "SIGNAL"} {
                lappend queue $input
                lappend touched $input
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        break
    }
}
puts "removed [llength $removed] dead cells"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[catch {$net getName} name]} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
set rerouted [lsort -unique $rerouted]
global_route -end_incremental
detailed_route {*}$route_args -output_drc $stage_dir/eco_drc.rpt -verbose 0

proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::stage_dir/$name.spef
    read_corner_parasitics $::stage_dir/$name.spef
}
read_extraction patched
report_summary $stage_dir/eco_summary.rpt "patched, routed, extracted"
report_loop $stage_dir/loop.rpt "patched, routed, extracted"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Rounds as in the release's routed repair. The release's cells are held
# as they are (locked and kept from resizing or removal), so that repair
# buffers new and changed nets and sizes only the ECO's own cells.
proc timing_met {} {
    if {[sta::max_slew_violation_count] > 0} {
        return 0
    }
    foreach corner {slow fast} {
        if {[worst_slack -max -corner $corner] < $::env(SETUP_MARGIN) ||
            [worst_slack -min -corner $corner] < $::env(HOLD_MARGIN)} {
            return 0
        }
    }
    return 1
}

set repair_locked [lock_start]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![timing_met]} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
    place_new
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $stage_dir/round${round}_drc.rpt -verbose 0
    read_extraction round$round
    report_summary $stage_dir/eco_summary.rpt "routed, extracted, after round $round"
    report_loop $stage_dir/loop.rpt "routed, extracted, after round $round"
}

foreach inst $held {
    $inst setDoNotTouch 0
}
unlock $repair_locked

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the design is routed once more
detailed_route {*}$route_args -output_drc $stage_dir/eco_drc.rpt -verbose 0
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    place_new
    detailed_route {*}$route_args -output_drc $stage_dir/eco_drc.rpt -verbose 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $stage_dir/final_drc.rpt
set markers  [count_markers $stage_dir/final_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
save_stage

set report [open $stage_dir/layout.rpt w]
puts $report [format "%-28s %10s" "router markers" $markers]
puts $report [format "%-28s %10s" "antenna nets" $antennas]
close $report

# ---------------------------------------------------------------------------
# Record of the change
# ---------------------------------------------------------------------------

set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![string match FILLER* $name]} {
        lappend added [list $name [[$inst getMaster] getName]]
    }
}

set report [open $stage_dir/changes.tsv w]
puts $report "# kind\tname\tmaster\tcell\tx_um\ty_um"
foreach line $change_lines {
    puts $report [join $line \t]
}
foreach line $stitched {
    puts $report "stitched\t[lindex $line 0]\t-\t[lindex $line 1]\t-\t-"
}
foreach line $removed {
    puts $report "removed\t[lindex $line 0]\t[lindex $line 1]\t-\t-\t-"
}
foreach line $added {
    puts $report "new\t[lindex $line 0]\t[lindex $line 1]\t-\t-\t-"
}
foreach name $rerouted {
    puts $report "rerouted\t$name\t-\t-\t-\t-"
}
close $report

# Chains as stitched now, from each scan input to its scan output through
# buffers and delay cells, for the shift test
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$pin getNet]]
                }
            }
        }
    }
    return $found
}
proc chain_end {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set found [chain_end [$pin getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}
set report [open $stage_dir/scan_chains.rpt w]
puts $report "chain  flops  first  last"
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set first ""
    set last ""
    while {1} {
        set next [chain_loads $net]
        if {[llength $next] != 1} {
            break
        }
        set flop [lindex $next 0]
        incr count
        if {$first eq ""} {
            set first [$flop getName]
        }
        set last [$flop getName]
        set net [[$flop findITerm Q] getNet]
    }
    set end [chain_end $net]
    if {$end ne "scan_out\[$chain\]"} {
        error "eco3.tcl: chain $chain ends at '$end' after $count flops"
    }
    puts $report "$chain x $count $first $last"
}
close $report

set spares 0
foreach line $change_lines {
    if {[lindex $line 0] eq "spare"} {
        incr spares
    }
}
set report [open $stage_dir/changes.rpt w]
puts $report [format "%-32s %8d" "patched gates" [llength $gates]]
puts $report [format "%-32s %8d" "  on spare cells" $spares]
puts $report [format "%-32s %8d" "  on new cells" [expr {[llength $gates] - $spares}]]
puts $report [format "%-32s %8d" "new registers, stitched" [llength $leaves]]
puts $report [format "%-32s %8d" "endpoints reconnected" [llength $endpoints]]
puts $report [format "%-32s %8d" "cells added, repair included" [llength $added]]
puts $report [format "%-32s %8d" "release cells removed" [llength $removed]]
puts $report [format "%-32s %8d" "nets whose pins changed" [llength $rerouted]]
puts $report [format "%-32s %8d" "router markers" $markers]
puts $report [format "%-32s %8d" "antenna nets" $antennas]
close $report
