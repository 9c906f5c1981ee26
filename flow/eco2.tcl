# ===========================================================================
# eco2.tcl - count stop connected from spare cells, metal only
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Term netlist
# ---------------------------------------------------------------------------

# The count stop's term, synthesized alone in the spare kinds. Its ports
# are found in the release database below, by register name or structure.
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
set term_cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
        lappend pins $pin [string trim $net]
    }
    lappend term_cells [list $master $name $pins]
}
if {[regexp {\n\s*assign\s} $text]} {
    error "eco2.tcl: the term netlist joins nets by assign, which the mapping does not take"
}
puts "term netlist: [llength $term_cells] cells"

# ---------------------------------------------------------------------------
# Functional nets
# ---------------------------------------------------------------------------

# Register outputs by the RTL's register names. The database keeps a
# register as its name with the brackets escaped and a suffix after "$":
# g_deframer[2].u_deframer.in_seg is "g_deframer\[2\].u_deframer.in_seg$_DFFE_PP0P_".
proc register_net {name} {
    set prefix "[string map {[ \\[ ] \\]} $name]\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isSequential] && [string first $prefix [$inst getName]] == 0} {
            lappend found [[$inst findITerm Q] getNet]
        }
    }
    if {[llength $found] != 1} {
        error "eco2.tcl: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

set port_nets [dict create]
for {set car 0} {$car < 4} {incr car} {
    dict set port_nets "seg_open\[$car\]"     [register_net "g_deframer\[$car\].u_deframer.in_seg"]
    dict set port_nets "seg_restart\[$car\]"  [register_net "g_deframer\[$car\].u_deframer.seg_hdr\[15\]"]
    dict set port_nets "head_restart\[$car\]" [register_net "u_reseq.g_head\[$car\].header\[8\]"]
    lappend head_valid [register_net "u_reseq.head_valid\[$car\]"]
}
dict set port_nets rel_busy         [register_net u_reorder.rel_busy]
dict set port_nets "rel_sel\[0\]"   [register_net "u_reorder.rel_sel\[0\]"]
dict set port_nets "rel_sel\[1\]"   [register_net "u_reorder.rel_sel\[1\]"]
dict set port_nets hold             [register_net u_reseq.hold]
dict set port_nets "hold_part\[0\]" [register_net "u_reseq.hold_part\[0\]"]
dict set port_nets "hold_part\[1\]" [register_net "u_reseq.hold_part\[1\]"]

# The flagged-head term |(head_valid & head_restart) has no name of its
# own. It is the net whose logic reads all eight of those register outputs
# and nothing else, found by walking forward from them through gates whose
# every input is already known to depend on them alone.
set sources [concat $head_valid [lmap car {0 1 2 3} {dict get $port_nets "head_restart\[$car\]"}]]
set support [dict create]
foreach net $sources {
    dict set support [$net getName] [list [$net getName]]
}
set queue $sources
set full {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inputs {}
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} {
                continue
            }
            if {[$pin isOutputSignal]} {
                set output [$pin getNet]
            } else {
                lappend inputs [[$pin getNet] getName]
            }
        }
        if {$output eq "" || [dict exists $support [$output getName]]} {
            continue
        }
        set union {}
        foreach input $inputs {
            if {![dict exists $support $input]} {
                set union ""
                break
            }
            lappend union {*}[dict get $support $input]
        }
        if {$union eq ""} {
            continue
        }
        set union [lsort -unique $union]
        dict set support [$output getName] $union
        lappend queue $output
        if {[llength $union] == [llength $sources]} {
            lappend full $output
        }
    }
}
if {[llength $full] != 1} {
    error "eco2.tcl: [llength $full] nets carry the flagged-head term: [lmap net $full {$net getName}]"
}
set flagged_head [lindex $full 0]
dict set port_nets flagged_head $flagged_head
puts "flagged-head term: [$flagged_head getName]"

# Registers that a load of the term reaches through gates. Only loads that
# reach the hold registers alone take the count stop, so the E loop's
# restart_seen keeps its path and its timing.
proc reached_registers {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return [list [$inst getName]]
    }
    if {[dict exists $::reached [$inst getName]]} {
        return [dict get $::reached [$inst getName]]
    }
    dict set ::reached [$inst getName] {}
    set found {}
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$pin getNet] getBTerms]] > 0} {
            lappend found port
        }
        foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend found {*}[reached_registers $load]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::reached [$inst getName] $found
    return $found
}

set reached [dict create]
set hold_loads {}
set kept_loads {}
foreach iterm [$flagged_head getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set hold_only 1
    foreach register [reached_registers $iterm] {
        if {![regexp {^u_reseq\.hold(_part|_count)?(\\\[\d+\\\])?\$} $register]} {
            set hold_only 0
        }
    }
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$hold_only} {
        lappend hold_loads $iterm
    } else {
        lappend kept_loads $label
    }
}
if {[llength $hold_loads] == 0} {
    error "eco2.tcl: no load of [$flagged_head getName] leads to the hold registers alone"
}

# ---------------------------------------------------------------------------
# Free spares
# ---------------------------------------------------------------------------

# A spare is free while each of its inputs is on a tie net of its cluster.
set kind_of [dict create]
set file [open $::env(SPARE_TABLE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*#} $line] || [llength $line] != 5} {
        continue
    }
    dict set kind_of [lindex $line 1] [lindex $line 0]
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
    if {[string match spare_* [$inst getName]] && [dict exists $kind_of $master] && [is_free $inst]} {
        dict lappend free $master $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest free spare of a master to a point, taken out of the pool
proc take_spare {master x y} {
    if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
        error "eco2.tcl: no free spare $master left"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $::free $master] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    return $best
}

# ---------------------------------------------------------------------------
# Positions of the term's cells
# ---------------------------------------------------------------------------

# A port's anchor is its register, or for the term's output the loads that
# it takes over. Each cell is placed at the mean of its nets' anchors and
# neighbours, refined over a few passes, and then takes the nearest free
# spare of its master, in netlist order.
set anchors [dict create]
dict for {name net} $port_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set anchors $name [list [centre [$iterm getInst]]]
        }
    }
}
dict set anchors renew_term [lmap iterm $hold_loads {centre [$iterm getInst]}]

set position [dict create]
foreach cell $term_cells {
    dict set position [lindex $cell 1] [list 0 0]
}
proc cell_points {cell} {
    lassign $cell master name pins
    set points {}
    foreach {pin net} $pins {
        if {[dict exists $::anchors $net]} {
            lappend points {*}[dict get $::anchors $net]
        }
        foreach other $::term_cells {
            if {[lindex $other 1] ne $name && $net in [dict values [lindex $other 2]]} {
                lappend points [dict get $::position [lindex $other 1]]
            }
        }
    }
    return $points
}
proc mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach cell $term_cells {
        dict set position [lindex $cell 1] [mean [cell_points $cell]]
    }
}
foreach cell $term_cells {
    lassign $cell master name pins
    lassign [mean [cell_points $cell]] x y
    set spare [take_spare $master $x $y]
    dict set placed $name $spare
    dict set position $name [centre $spare]
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach other $term_cells {
            if {![dict exists $placed [lindex $other 1]]} {
                dict set position [lindex $other 1] [mean [cell_points $other]]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

global_route -start_incremental

set touched {}
set inner_nets [dict create]
set map_lines {}
foreach cell $term_cells {
    lassign $cell master name pins
    set spare [dict get $placed $name]
    $spare setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            if {![dict exists $inner_nets $net_name]} {
                set label [string map {[ _ ] {}} $net_name]
                dict set inner_nets $net_name [odb::dbNet_create $block "eco2_[string trim $label _]"]
            }
            set net [dict get $inner_nets $net_name]
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend touched $old
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
        }
        $iterm connect $net
        lappend touched $net
    }
    $spare setDoNotTouch 1
    lassign [centre $spare] x y
    lappend map_lines [list $name $master [$spare getName] [microns $x] [microns $y]]
}

# The hold registers' loads of the flagged-head term move to the output
set renew [dict get $inner_nets renew_term]
set moved {}
foreach iterm $hold_loads {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $renew
    lappend moved $label
}
lappend touched $flagged_head

# A functional net that the term would load beyond the fanout limit feeds
# the term's pins through a spare buffer of its own.
set split {}
dict for {name net} $port_nets {
    set loads {}
    set term_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[lsearch -exact [dict values $placed] [$iterm getInst]] >= 0} {
                lappend term_loads $iterm
            }
        }
    }
    if {[llength $loads] <= $::env(ECO_MAX_FANOUT)} {
        continue
    }
    lassign [mean [lmap iterm $term_loads {centre [$iterm getInst]}]] x y
    set buffer [take_spare sg13g2_buf_2 $x $y]
    $buffer setDoNotTouch 0
    set output [odb::dbNet_create $block "eco2_split_[string map {[ _ ] {}} $name]"]
    foreach iterm $term_loads {
        $iterm disconnect
        $iterm connect $output
    }
    set input [$buffer findITerm A]
    set tie [$input getNet]
    lappend touched $tie
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    $input connect $net
    [$buffer findITerm X] connect $output
    $buffer setDoNotTouch 1
    lappend touched $output
    lassign [centre $buffer] bx by
    lappend split [list $name [$buffer getName] [microns $bx] [microns $by]]
}
dict for {name net} $port_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $::env(ECO_MAX_FANOUT)} {
        error "eco2.tcl: $name drives $loads loads"
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires and are routed again.
# No cell is added, moved or resized, so placement and fill stay as they
# are.
set rerouted {}
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) \
    -or_seed $::env(ROUTE_SEED) -output_drc $stage_dir/eco_drc.rpt -verbose 1

drt::check_drc -output_file $stage_dir/final_drc.rpt
set markers  [count_markers $stage_dir/final_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# Written before extraction, which drops the router's patches
save_stage

# ---------------------------------------------------------------------------
# Record of the change
# ---------------------------------------------------------------------------

set report [open $stage_dir/changes.tsv w]
puts $report "# kind\tname\tmaster\tspare\tx_um\ty_um"
foreach line $map_lines {
    puts $report "cell\t[join $line \t]"
}
foreach line $split {
    lassign $line name buffer x y
    puts $report "split\t$name\tsg13g2_buf_2\t$buffer\t$x\t$y"
}
dict for {name net} $port_nets {
    puts $report "port\t$name\t[$net getName]"
}
dict for {name net} $inner_nets {
    puts $report "inner\t$name\t[$net getName]"
}
foreach label $moved {
    puts $report "moved\t$label\t[$renew getName]"
}
foreach label $kept_loads {
    puts $report "kept\t$label\t[$flagged_head getName]"
}
foreach name $rerouted {
    puts $report "rerouted\t$name"
}
close $report

set report [open $stage_dir/changes.rpt w]
puts $report "term cells mapped onto spares: [llength $map_lines], fanout splits: [llength $split]"
puts $report "flagged-head term: [$flagged_head getName], loads moved: [llength $moved], kept: [llength $kept_loads]"
puts $report "nets whose pins changed: [llength $rerouted]"
close $report

# ---------------------------------------------------------------------------
# Timing in the flow
# ---------------------------------------------------------------------------

# The platform's RC settings give the vias a tenth of the technology LEF's
# resistance, which read clock paths up to 90 ps short at the fast corner
# (flow against sign-off on release 2.0). The ECO is timed on an
# extraction with the LEF's values, as sign-off extracts.
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(ECO_TIMING_HOOK)
extract_like_signoff $stage_dir/$top.spef
read_corner_parasitics $stage_dir/$top.spef
report_summary $stage_dir/timing_summary.rpt "ECO, extracted with the LEF's via resistance"

# Paths through the term's output, worst per corner
set renew_net [get_nets [$renew getName]]
report_checks -path_delay max -corner slow -through $renew_net -group_path_count 3 \
    -format full_clock_expanded -digits 3 > $stage_dir/changed_paths.rpt
report_checks -path_delay min -corner fast -through $renew_net -group_path_count 3 \
    -format full_clock_expanded -digits 3 >> $stage_dir/changed_paths.rpt

set report [open $stage_dir/final.rpt w]
puts $report [format "%-28s %10s" "router markers" $markers]
puts $report [format "%-28s %10s" "antenna nets" $antennas]
foreach corner {slow fast} {
    puts $report [format "%-28s %10.3f ns" "setup WNS, $corner" [worst_slack -max -corner $corner]]
    puts $report [format "%-28s %10.3f ns" "hold WNS, $corner" [worst_slack -min -corner $corner]]
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -through $renew_net]
        puts $report [format "%-28s %10.3f ns" "changed paths $check, $corner" \
            [get_property [lindex $paths 0] slack]]
    }
}
close $report
