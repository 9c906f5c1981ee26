# ===========================================================================
# clock_check.tcl - insertion delay and skew on the routed design
# ===========================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set limits [dict create insertion 2.7 skew 0.6 crossing 0.6 forwarded 0.6]
foreach {name value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $name]} {
        error "clock_check.tcl: unknown limit $name"
    }
    dict set limits $name $value
}

# ---------------------------------------------------------------------------
# Views, one corner a session
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/one_corner.tcl
source $::env(FLOW_DIR)/clock_domain.tcl
read_corner_views $corner

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

read_spef $::env(PARASITICS_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef

# Selftest only: the SRAM clock pins are hung on the core clock mux, ahead
# of the whole tree after extraction, so that the skew of clk_core must
# fail.
if {[info exists ::env(CLOCK_EARLY_SRAMS)] && $::env(CLOCK_EARLY_SRAMS)} {
    set mux_net [[[[ord::get_db_block] findInst u_clkgen.u_core_mux.u_mux] findITerm X] getNet]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                    $iterm disconnect
                    $iterm connect $mux_net
                }
            }
        }
    }
}

set block [ord::get_db_block]
set report [open $stage_dir/$mode-$corner.rpt w]
set failures 0

proc verdict {item figure limit text} {
    set ok [expr {$figure <= $limit}]
    if {!$ok} {
        incr ::failures
    }
    puts $::report [format "%-4s %-10s %-34s %7.3f ns  (limit %.3f)" \
        [expr {$ok ? "PASS" : "FAIL"}] $item $text $figure $limit]
}

# ---------------------------------------------------------------------------
# Tree of each clock pin
# ---------------------------------------------------------------------------

# A pin belongs to the tree of the clock mux that its buffers and clock
# gates lead back to.
set roots [dict create \
    u_clkgen.u_core_mux.u_mux core \
    u_clkgen.u_cfg_mux.u_mux  cfg \
    u_clkgen.u_car_mux.u_mux  car]

proc tree_of_net {net} {
    set name [$net getName]
    if {[info exists ::tree_cache($name)]} {
        return $::tree_cache($name)
    }
    set tree none
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[dict exists $::roots [$inst getName]]} {
            set tree [dict get $::roots [$inst getName]]
        } else {
            foreach input {A CLK} {
                set iterm [$inst findITerm $input]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set tree [tree_of_net [$iterm getNet]]
                    break
                }
            }
        }
    }
    set ::tree_cache($name) $tree
    return $tree
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# ---------------------------------------------------------------------------
# Arrivals at registers and SRAMs
# ---------------------------------------------------------------------------

foreach tree {core cfg car} {
    set arrivals($tree) {}
}
set generator {}
set srams {}
set insertion 0.0
set insertion_pin ""
set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"]
foreach pin $clock_pins {
    if {[llength [get_property $pin clocks]] == 0} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set tree [tree_of_net [$iterm getNet]]
    set value [arrival $pin]
    set full_name [get_full_name $pin]
    if {$value > $insertion} {
        set insertion $value
        set insertion_pin $full_name
    }
    set arrival_of($full_name) $value
    set clock_pin([string range $full_name 0 [expr {[string last "/" $full_name] - 1}]]) $full_name
    set tree_of($full_name) $tree
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend srams [list $full_name $value]
    } elseif {[divided_root [[$iterm getInst] getName]]} {
        lappend generator [list $full_name $value]
    } elseif {$tree ne "none"} {
        lappend arrivals($tree) $value
    }
}

puts $report "Clocks of lag_top, mode $mode, $corner corner, extracted parasitics"
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s" tree registers "min ns" "median" "max ns"]
foreach tree {core cfg car} {
    set values [lsort -real $arrivals($tree)]
    set count [llength $values]
    if {$count == 0} {
        puts $report "FAIL tree $tree has no registers"
        incr failures
        continue
    }
    set median($tree) [lindex $values [expr {$count / 2}]]
    set low($tree) [lindex $values 0]
    set high($tree) [lindex $values end]
    puts $report [format "%-10s %8d %8.3f %8.3f %8.3f" $tree $count $low($tree) $median($tree) $high($tree)]
}
foreach entry $generator {
    puts $report [format "divider    %-40s %7.3f ns" {*}$entry]
}
foreach entry [lsort -index 0 $srams] {
    puts $report [format "SRAM       %-40s %7.3f ns, %6.3f ns ahead of the core median" {*}$entry \
        [expr {$median(core) - [lindex $entry 1]}]]
}
puts $report ""

# ---------------------------------------------------------------------------
# Insertion delay and skew in each domain
# ---------------------------------------------------------------------------

# A domain holds every register and SRAM clock pin of its clock: in func
# the core tree with the SRAMs, the cfg tree and the car tree; in shift all
# of them, on scan_clk. The registers of the divided clocks (div_cfg and
# div_car) are their roots and are counted in their insertion delay, not as
# sinks. The divider's count is a core sink.
if {$mode eq "func"} {
    set domains [dict create clk_core {core} clk_cfg {cfg} clk_car {car}]
} else {
    set domains [dict create scan_clk {core cfg car}]
}
set sram_arrivals {}
foreach entry $srams {
    lappend sram_arrivals [lindex $entry 1]
}

verdict insertion $insertion [dict get $limits insertion] "worst, $insertion_pin"
dict for {domain trees} $domains {
    set registers {}
    foreach tree $trees {
        lappend registers {*}$arrivals($tree)
    }
    if {[llength $registers] == 0} {
        continue
    }
    set registers [lsort -real $registers]
    set sinks $registers
    if {[lsearch -exact $trees core] >= 0} {
        set sinks [lsort -real [concat $registers $sram_arrivals]]
    }
    set register_spread [expr {[lindex $registers end] - [lindex $registers 0]}]
    set spread [expr {[lindex $sinks end] - [lindex $sinks 0]}]
    set line [format "     %-10s %d registers %.3f to %.3f ns, spread %.3f ns" $domain [llength $registers] \
        [lindex $registers 0] [lindex $registers end] $register_spread]
    if {[llength $sinks] > [llength $registers]} {
        append line [format "; with %d SRAM clock pins %.3f to %.3f ns, spread %.3f ns" \
            [expr {[llength $sinks] - [llength $registers]}] [lindex $sinks 0] [lindex $sinks end] $spread]
    }
    puts $report $line
    verdict skew $spread [dict get $limits skew] "$domain, every sink"
}
if {[llength $srams] != 12} {
    puts $report "FAIL skew: [llength $srams] SRAM clock pins found, 12 expected"
    incr failures
}

# ---------------------------------------------------------------------------
# Crossings between clk_core and the divided clocks
# ---------------------------------------------------------------------------

# Late arrivals at the launching and capturing register of every path
# between the two trees; in shift mode the chains keep to one tree, and the
# offset of the tree medians stands in.
# Path objects last only until the next search, so each search is read
# before the next one starts.
proc clock_pin_of {pin_name} {
    set inst_name [string range $pin_name 0 [expr {[string last "/" $pin_name] - 1}]]
    if {[info exists ::clock_pin($inst_name)]} {
        return $::clock_pin($inst_name)
    }
    return ""
}

foreach tree {cfg car} {
    set worst 0.0
    set where "medians"
    set count 0
    if {$mode eq "func"} {
        foreach {from to} [list clk_core clk_$tree clk_$tree clk_core] {
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                              -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
                set start [clock_pin_of [get_full_name [get_property $path startpoint]]]
                set end [clock_pin_of [get_full_name [get_property $path endpoint]]]
                if {$start eq "" || $end eq ""} {
                    continue
                }
                incr count
                set skew [expr {abs($arrival_of($start) - $arrival_of($end))}]
                if {$skew > $worst} {
                    set worst $skew
                    set where "$start to $end"
                }
            }
        }
        if {$count == 0} {
            puts $report "FAIL crossing no register paths between clk_core and clk_$tree"
            incr failures
            continue
        }
        set where "$count paths, worst $where"
    } elseif {[info exists median($tree)]} {
        set worst [expr {abs($median($tree) - $median(core))}]
    }
    verdict crossing $worst [dict get $limits crossing] "core against $tree, $where"
}

# ---------------------------------------------------------------------------
# Forwarded clocks against their port registers
# ---------------------------------------------------------------------------

set forwarded [list clk_cfg_out {s_axil_*}]
foreach index {0 1 2 3} {
    lappend forwarded "clk_car_out\[$index\]" "car${index}_*"
}
foreach {port group} $forwarded {
    set port_arrival [get_property [get_ports $port] arrival_max_rise]
    set registers {}
    foreach path [find_timing_paths -to [get_ports -filter "direction == output" $group] \
                      -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set start_clock [clock_pin_of [get_full_name [get_property $path startpoint]]]
        if {$start_clock ne ""} {
            lappend registers $start_clock
        }
    }
    foreach path [find_timing_paths -from [get_ports -filter "direction == input" $group] \
                      -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set end_clock [clock_pin_of [get_full_name [get_property $path endpoint]]]
        if {$end_clock ne ""} {
            lappend registers $end_clock
        }
    }
    set worst 0.0
    set count 0
    foreach register [lsort -unique $registers] {
        if {[info exists arrival_of($register)]} {
            incr count
            set worst [expr {max($worst, abs($port_arrival - $arrival_of($register)))}]
        }
    }
    if {$count == 0} {
        puts $report "FAIL forwarded $port has no port registers"
        incr failures
        continue
    }
    verdict forwarded $worst [dict get $limits forwarded] \
        [format "%s at %.3f ns, %d registers" $port $port_arrival $count]
}

puts $report ""
puts $report [expr {$failures ? "FAILED: $failures items" : "PASSED"}]
close $report
exit [expr {$failures ? 1 : 0}]
