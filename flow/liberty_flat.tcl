# ===========================================================================
# liberty_flat.tcl - port slacks and clock delays of the routed design
# ===========================================================================

set mode    $::env(MODE)
set corner  $::env(CORNER)
set out_dir $::env(WORK_DIR)
set top     $::env(TOP)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Views, one corner a session
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/one_corner.tcl
read_corner_views $corner

read_def $::env(LIBERTY_DEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(LIBERTY_SPEF)

set figures [open $out_dir/figures.tsv.new w]

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------

# A Liberty arc carries neither clock uncertainty, which the chip applies at
# the clock pin, nor the credit for clock path that a port's reference
# shares with its register. The view is judged against flat timing without
# both, and the sign-off figures are kept beside it.
set clock_ports {}
foreach clock [all_clocks] {
    set source [get_ports -quiet [get_full_name [get_property $clock sources]]]
    if {[llength $source] == 1} {
        lappend clock_ports [get_full_name $source]
    }
}
set ports {}
set pins {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    set name [get_full_name $port]
    if {$direction ni {input output}} {
        continue
    }
    lappend pins $name $direction
    if {$name in $clock_ports} {
        continue
    }
    lappend ports $name $direction
    set signoff($name) [list [get_property $port slack_max] [get_property $port slack_min]]
}
set_clock_uncertainty 0 [all_clocks]
set ::sta_crpr_enabled 0
foreach {name direction} $ports {
    set port [get_ports $name]
    puts $figures [join [list port $name $direction [get_property $port slack_max] \
        [get_property $port slack_min] {*}$signoff($name)] "\t"]
}

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------

set master ""
foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[llength $source] != 1 || [llength [get_ports -quiet [get_full_name $source]]] != 1} {
        continue
    }
    if {![get_property $clock is_generated]} {
        set master $clock
        continue
    }
    set pin [get_ports [get_full_name $source]]
    set fall_edge [expr {[get_property $clock period] / 2.0}]
    puts $figures [join [list forwarded [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        [format %.6f [expr {[get_property $pin arrival_min_fall] - $fall_edge}]] \
        [format %.6f [expr {[get_property $pin arrival_max_fall] - $fall_edge}]]] "\t"]
}
if {$master eq ""} {
    error "liberty_flat.tcl: no clock on an input port in mode $mode"
}

# ---------------------------------------------------------------------------
# Constraints of the wrapper
# ---------------------------------------------------------------------------

# The constraints as read, with port lists spelled out. Clocks inside the
# block and all uncertainties are left out, and a budget against a
# register's clock pin becomes one against the clock port, offset by that
# pin's arrival.
write_sdc $out_dir/flat.sdc
set file [open $out_dir/flat.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file

set clocks [open $out_dir/wrapper_clocks.sdc w]
set constraints [open $out_dir/wrapper_ports.sdc w]
set bounded {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    regexp {^(\S+)} $line -> command
    switch -- $command {
        current_design - create_generated_clock - set_propagated_clock - set_clock_uncertainty {
            continue
        }
        create_clock {
            puts $clocks $line
        }
        set_input_delay - set_output_delay {
            set pattern {^(set_\w+_delay) (\S+) (-clock \[get_clocks \{\S+\}\])( -clock_fall)? -(min|max) -add_delay( -reference_pin \[get_pins \{(.+)\}\])? (\[get_ports \{.+\}\])$}
            if {![regexp $pattern $line -> command delay clock edge side reference pin target]} {
                error "liberty_flat.tcl: cannot read '$line'"
            }
            if {$reference ne ""} {
                # Launch late and early at the reference, capture early
                # for setup and late for hold.
                set key [expr {($command eq "set_input_delay") == ($side eq "max") ? "max" : "min"}]
                set arrival [get_property [get_pins $pin] arrival_${key}_rise]
                set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
                set delay [format %.6f [expr {$delay + $sign * $arrival}]]
            }
            puts $constraints "$command $delay $clock$edge -$side -add_delay $target"
        }
        set_max_delay {
            if {![regexp {\-ignore_clock_latency} $line] || [string first get_pins $line] >= 0 ||
                [string first get_cells $line] >= 0} {
                error "liberty_flat.tcl: cannot carry '$line' to the wrapper"
            }
            foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
                lappend bounded $port
            }
            puts $constraints $line
        }
        set_false_path - set_case_analysis - set_load - set_driving_cell - set_timing_derate -
        set_max_transition - set_max_fanout {
            if {[string first get_pins $line] >= 0 || [string first get_cells $line] >= 0} {
                error "liberty_flat.tcl: cannot carry '$line' to the wrapper"
            }
            puts $constraints $line
        }
        default {
            error "liberty_flat.tcl: no rule for '$command' in the wrapper constraints"
        }
    }
}
close $clocks
close $constraints

foreach port [lsort -unique $bounded] {
    puts $figures [join [list bounded $port] "\t"]
}

# ---------------------------------------------------------------------------
# Wrapper netlist
# ---------------------------------------------------------------------------

foreach {name direction} $pins {
    set base $name
    set index ""
    regexp {^(.+)\[(\d+)\]$} $name -> base index
    if {![info exists bus($base)]} {
        lappend order $base
        set bus($base) [list $direction {}]
    }
    if {$index ne ""} {
        lset bus($base) 1 [concat [lindex $bus($base) 1] $index]
    }
}
set netlist [open $out_dir/wrapper.v w]
puts $netlist "module ${top}_wrapper ([join $order {, }]);"
foreach base $order {
    lassign $bus($base) direction indices
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $netlist "  $direction $range$base;"
}
puts $netlist "  $top u_$top ([join [lmap base $order {string cat . $base ( $base )}] {, }]);"
puts $netlist "endmodule"
close $netlist

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------

# Underated, as a clock tree builder reads it from the model. The model's
# clock tree paths run from the clock pin to every register that it clocks,
# the divided clocks' registers included, so their latencies count too.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set early ""
set late  ""
foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {$clock ne $master && (![get_property $clock is_generated] ||
                              [llength [get_ports -quiet [get_full_name $source]]] > 0)} {
        continue
    }
    with_output_to_variable text [list report_clock_latency -clock [get_name $clock] -digits 4]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> clock_early clock_late]} {
        error "liberty_flat.tcl: no latency of [get_name $clock] in\n$text"
    }
    if {$early eq "" || $clock_early < $early} {
        set early $clock_early
    }
    if {$late eq "" || $clock_late > $late} {
        set late $clock_late
    }
}
puts $figures [join [list insertion [get_name $master] $early $late] "\t"]

close $figures
file rename -force $out_dir/figures.tsv.new $out_dir/figures.tsv
