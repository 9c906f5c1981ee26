# ===========================================================================
# eco1.tcl - TIMEOUT floor brought into the routed layout
# ===========================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage $::env(STAGE_IN)

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set block [ord::get_db_block]

# Placement status of every start cell, restored after the new cells are
# legalized
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ---------------------------------------------------------------------------
# Patch netlist
# ---------------------------------------------------------------------------

# The floor module is synthesized alone. Its cells keep their names under
# the instance path of the patched RTL, and its ports join the registers
# of the release database, which keep their names.
set prefix $::env(ECO_INSTANCE).
set patch_cells {}
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
foreach {match master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
        lappend pins $pin [string trim $net]
    }
    lappend patch_cells [list $master $name $pins]
}
puts "patch netlist: [llength $patch_cells] cells"

# Register outputs by bit, found in one pass: u_regs.timeout\[3\]$_DFFE_PP0P_
# is the flop of timeout[3], with the brackets escaped as the database
# keeps them.
set found [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(timeout|min_code)\\\[(\d+)\\\](\$|$)} [$inst getName] match register bit]} {
        dict set found "$register\[$bit\]" [[$inst findITerm Q] getNet]
    }
}
set register_nets [dict create]
foreach {register width} {timeout 16 min_code 8} {
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $found "$register\[$bit\]"]} {
            error "no register u_regs.$register\[$bit\]"
        }
        dict set register_nets "$register\[$bit\]" [dict get $found "$register\[$bit\]"]
    }
}

# Synthesis stores a register that resets to 1 inverted, as its register
# record says, so such a bit enters the patch through an inverter, and its
# readers, which expect the stored value, get the floored bit inverted.
set inverted {}
set file [open $::env(ECO_REGISTERS)]
foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 4] eq "inverted" && [regexp {^u_regs/(timeout|min_code)\[\d+\]$} [lindex $fields 0]]} {
        lappend inverted [string range [lindex $fields 0] 7 end]
    }
}
close $file
puts "inverted registers: $inverted"

set inverter_master [[ord::get_db] findMaster $::env(ECO_INVERTER)]
proc add_inverter {name input} {
    global block inverter_master new_insts touched_nets
    set inst [odb::dbInst_create $block $inverter_master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend new_insts $inst
    lappend touched_nets $input $output
    return $output
}

# ---------------------------------------------------------------------------
# Loads of the old clamp
# ---------------------------------------------------------------------------

# Every load of a timeout register that leads into the resequencer or the
# scheduler read the clamped setting, and now reads the floored one. The
# read-back multiplexer, the register's own hold path and the scan chain
# keep the register. A buffer whose loads are all of one kind moves whole.
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

# Kinds of the register inputs that a load reaches: reader (scheduler or
# resequencer), keep (register block, scan input) or other
set kinds_of [dict create]
proc endpoint_kinds {iterm} {
    global kinds_of
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [list other]
    }
    if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list keep]
        }
        switch -regexp -- [$inst getName] {
            {^u_regs\.} { return [list keep] }
            {^(u_sched|u_reseq)\.} { return [list reader] }
            default { return [list other] }
        }
    }
    set name [$inst getName]
    if {[dict exists $kinds_of $name]} {
        return [dict get $kinds_of $name]
    }
    dict set kinds_of $name {}
    set kinds {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
            lappend kinds other
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend kinds {*}[endpoint_kinds $load]
            }
        }
    }
    set kinds [lsort -unique $kinds]
    dict set kinds_of $name $kinds
    return $kinds
}

# A gate that feeds both kinds is copied: the copy takes the floored
# setting in place of the register and serves the readers.
set moved {}
set split_buffers {}
set new_insts {}
set touched_nets {}
proc move_readers {net used} {
    global moved split_buffers new_insts touched_nets kinds_of block prefix
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set kinds [endpoint_kinds $load]
        if {$kinds eq "reader"} {
            $load disconnect
            $load connect $used
            lappend moved "[[$load getInst] getName]/[[$load getMTerm] getName]"
            continue
        }
        if {"reader" ni $kinds} {
            if {"other" in $kinds} {
                error "unexpected load [[$load getInst] getName]: $kinds"
            }
            continue
        }
        set inst [$load getInst]
        if {"other" in $kinds} {
            error "mixed loads behind [$inst getName]: $kinds"
        }
        if {[is_buffer [$inst getMaster]]} {
            lappend split_buffers $inst
            move_readers [[$inst findITerm X] getNet] $used
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "${prefix}copy_[$inst getName]"]
        lappend new_insts $copy
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
                set copy_output [odb::dbNet_create $block "${prefix}copy_[$inst getName]_[$output getName]"]
                [$copy findITerm $pin] connect $copy_output
                lappend touched_nets $output $copy_output
            } elseif {$iterm eq $load} {
                [$copy findITerm $pin] connect $used
            } else {
                [$copy findITerm $pin] connect [$iterm getNet]
                lappend touched_nets [$iterm getNet]
            }
        }
        move_readers $output $copy_output
        set kinds_of [dict create]
    }
}

remove_fillers
global_route -start_incremental

set port_nets [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    set used [odb::dbNet_create $block "u_regs.set_timeout\\\[$bit\\\]"]
    dict set port_nets "timeout_used\[$bit\]" $used
    set readers $used
    if {"timeout\[$bit\]" in $inverted} {
        set readers [add_inverter "${prefix}stored_timeout_$bit" $used]
    }
    move_readers [dict get $register_nets "timeout\[$bit\]"] $readers
    lappend touched_nets $used [dict get $register_nets "timeout\[$bit\]"]
}
dict for {name net} $register_nets {
    if {$name in $inverted} {
        set label [string map {[ _ ] {}} $name]
        set net [add_inverter "${prefix}true_$label" $net]
    }
    dict set port_nets $name $net
}
puts "moved loads: [llength $moved]"
foreach load $moved {
    puts "  moved $load"
}

# ---------------------------------------------------------------------------
# Dead cells
# ---------------------------------------------------------------------------

# A buffer that fed both kinds and has lost every load is removed with its
# output net.
set removed {}
foreach inst [lsort -unique $split_buffers] {
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        lappend touched_nets [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    } else {
        lappend touched_nets [[$inst findITerm X] getNet]
    }
}
puts "removed cells: [llength $removed]"
foreach cell $removed {
    puts "  removed $cell"
}

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------

set inner_nets [dict create]
foreach cell $patch_cells {
    lassign $cell master_name name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "$prefix$name"]
    lappend new_insts $inst
    foreach {pin net_name} $pins {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            if {![dict exists $inner_nets $net_name]} {
                dict set inner_nets $net_name [odb::dbNet_create $block "$prefix$net_name"]
            }
            set net [dict get $inner_nets $net_name]
        }
        [$inst findITerm $pin] connect $net
    }
}
dict for {name net} $inner_nets {
    lappend touched_nets $net
}
dict for {name net} $register_nets {
    lappend touched_nets $net
}

# A register output that the new cells would load beyond the fanout limit
# feeds them through one buffer of its own.
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
foreach name [dict keys $port_nets] {
    if {[string match timeout_used* $name]} {
        continue
    }
    set net [dict get $port_nets $name]
    set loads {}
    set patch_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[string first $prefix [[$iterm getInst] getName]] == 0} {
                lappend patch_loads $iterm
            }
        }
    }
    if {[llength $loads] <= $::env(ECO_MAX_FANOUT)} {
        continue
    }
    set label [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}fanout_$label"]
    set output [odb::dbNet_create $block "${prefix}fanout_${label}_out"]
    foreach iterm $patch_loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend new_insts $buffer
    lappend touched_nets $output
}

# every register output within the limit, with the buffers and inverters
dict for {name net} $register_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $::env(ECO_MAX_FANOUT)} {
        error "register $name drives $loads loads"
    }
}

global_connect
puts "new cells: [llength $new_insts], new inner nets: [dict size $inner_nets]"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets; two
# passes carry the positions along chains of new cells. The legalizer then
# moves only the new cells, since every start cell is locked until the
# repair below is done.
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ![$peer isPlaced]} {
                    continue
                }
                lassign [$peer getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires and are routed again.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental
set route_args [list -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) \
                    -or_seed $::env(ROUTE_SEED)]
detailed_route {*}$route_args -output_drc $stage_dir/eco_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Timing repair of the new logic
# ---------------------------------------------------------------------------

# Every start cell and net is held, so that the routed repair can only size
# and buffer what the patch brought. The flags and placement status of the
# start database come back afterwards.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string first $prefix $name] != 0 && ![string match "u_regs.set_timeout*" $name] \
            && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
source $::env(ROUTED_REPAIR)
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

drt::check_drc -output_file $stage_dir/final_drc.rpt
set markers  [count_markers $stage_dir/final_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# Written before extraction, which drops the router's patches
save_stage

# Cells against the start database, fill aside
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}

set report [open $stage_dir/changes.rpt w]
puts $report [format "%-28s %10d" "cells added" [llength $added]]
puts $report [format "%-28s %10d" "cells of the patch" [llength $new_insts]]
puts $report [format "%-28s %10d" "cells removed" [llength $removed]]
puts $report [format "%-28s %10d" "loads moved" [llength $moved]]
puts $report [format "%-28s %10d" "nets rerouted" [llength $rerouted]]
foreach cell $added {
    puts $report "added $cell"
}
foreach cell $removed {
    puts $report "removed $cell"
}
foreach load $moved {
    puts $report "moved $load"
}
foreach net $rerouted {
    puts $report "rerouted $net"
}
close $report

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top.spef
read_corner_parasitics $stage_dir/$top.spef
report_summary $stage_dir/timing_summary.rpt "ECO, extracted"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    -digits 3 >> $stage_dir/timing.rpt
report_checks -path_delay max -through [get_nets u_regs.set_timeout*] -group_path_count 5 -corner slow \
    -format full_clock_expanded -digits 3 > $stage_dir/timing_patch.rpt
report_checks -path_delay min -through [get_nets u_regs.set_timeout*] -group_path_count 5 -corner fast \
    -format full_clock_expanded -digits 3 >> $stage_dir/timing_patch.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

# scan_en, which both sign-off modes hold constant, timed against scan_clk
# as the flow's constraints give it
set report [open $stage_dir/scan_en.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner]
        puts $report [format "%-6s %-4s %8.3f ns" $corner $delay [get_property [lindex $paths 0] slack]]
    }
}
close $report

set report [open $stage_dir/final.rpt w]
puts $report [format "%-28s %10s" "router markers" $markers]
puts $report [format "%-28s %10s" "antenna nets" $antennas]
foreach corner {slow fast} {
    puts $report [format "%-28s %10.3f ns" "setup WNS, $corner" [worst_slack -max -corner $corner]]
    puts $report [format "%-28s %10.3f ns" "setup TNS, $corner" [total_negative_slack -max -corner $corner]]
    puts $report [format "%-28s %10.3f ns" "hold WNS, $corner" [worst_slack -min -corner $corner]]
}
close $report
