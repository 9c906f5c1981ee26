# ===========================================================================
# crossing_list.tcl - register paths between functional clocks, one corner
# ===========================================================================

set corner $::env(CORNER)
set out_dir $::env(CROSSING_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Views and parasitics
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/one_corner.tcl
read_corner_views $corner

read_def $::env(CROSSING_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(CROSSING_SPEF)

set table [open $out_dir/$corner.tsv w]

proc record {args} {
    puts $::table [join $args "\t"]
}

# A loaded driver that the SPEF leaves out, wholly or in part, means that the
# SPEF belongs to another layout.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        continue
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
        incr missing
    }
}
record annotation $missing

# ---------------------------------------------------------------------------
# Clock families
# ---------------------------------------------------------------------------

# The forwarded clocks belong to the domain that they carry.
set family [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regexp {^clk_(core|cfg|car)} $name -> domain]} {
        error "crossing_list.tcl: clock $name belongs to no functional domain"
    }
    dict set family $name $domain
}

# Launch clock of every register clock pin and every timed input
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set launch_clock([get_full_name $pin]) [get_name $clock]
    }
}
foreach port [all_inputs] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path startpoint_clock]
        if {$clock ne "NULL" && $clock ne ""} {
            set launch_clock([get_full_name $port]) [get_name $clock]
        }
    }
}

proc owner {pin_name} {
    set cut [string last "/" $pin_name]
    if {$cut < 0} {
        return $pin_name
    }
    return [string range $pin_name 0 [expr {$cut - 1}]]
}

# Register instances lose their mapping suffix and bit, and generate
# indices become a wildcard, so that a bus of every carrier is one pattern.
proc pattern {name} {
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    regsub -all {\[[0-9]+\]\.} $name {[*].} name
    return $name
}

proc clock_arrival {register} {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

# ---------------------------------------------------------------------------
# Crossing endpoints and their launch registers
# ---------------------------------------------------------------------------

set groups [dict create]
foreach from [dict keys $family] {
    foreach to [dict keys $family] {
        if {[dict get $family $from] eq [dict get $family $to]} {
            continue
        }
        set endpoints {}
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                          -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        foreach endpoint [lsort -unique $endpoints] {
            set pin [get_pins -quiet $endpoint]
            if {$pin eq ""} {
                set pin [get_ports $endpoint]
            }
            set capture [owner $endpoint]
            set found 0
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                set start_name [get_full_name $start]
                if {![info exists launch_clock($start_name)] || $launch_clock($start_name) ne $from} {
                    continue
                }
                set launch [owner $start_name]
                set key [list $from $to [pattern $launch] [pattern $capture]]
                dict lappend groups $key [list $start_name $endpoint $launch $capture]
                incr found
            }
            if {!$found} {
                record orphan $from $to $endpoint
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Slack and skew of each group
# ---------------------------------------------------------------------------

# Skew is the late clock arrival at the capture register less that at the
# launch register, the largest in size over the pairs of the group.
foreach key [lsort [dict keys $groups]] {
    set pairs [dict get $groups $key]
    set starts [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
    set ends [lsort -unique [lmap pair $pairs {lindex $pair 1}]]
    set start_objects [concat [get_pins -quiet $starts] [get_ports -quiet $starts]]
    set end_objects [concat [get_pins -quiet $ends] [get_ports -quiet $ends]]

    set slack(max) ""
    set slack(min) ""
    foreach delay {max min} {
        foreach path [find_timing_paths -from $start_objects -to $end_objects -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1] {
            set value [get_property $path slack]
            if {$slack($delay) eq "" || $value < $slack($delay)} {
                set slack($delay) $value
            }
        }
    }

    set skew ""
    foreach pair $pairs {
        lassign $pair start end launch capture
        foreach register [list $launch $capture] {
            if {![info exists arrival($register)]} {
                set arrival($register) [clock_arrival $register]
            }
        }
        if {$arrival($launch) eq "" || $arrival($capture) eq ""} {
            continue
        }
        set value [expr {$arrival($capture) - $arrival($launch)}]
        if {$skew eq "" || abs($value) > abs($skew)} {
            set skew $value
        }
    }

    set launches [lsort -unique [lmap pair $pairs {lindex $pair 2}]]
    set captures [lsort -unique [lmap pair $pairs {lindex $pair 3}]]
    record group {*}$key $slack(max) $slack(min) $skew [join $launches " "] [join $captures " "]
}

# ---------------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------------

# Each reset is bounded by a maximum delay, so its setup search lists every
# register that it reaches.
foreach reset {rst_n rst_core_n rst_cfg_n rst_car_n} {
    set found 0
    foreach path [find_timing_paths -from [get_ports $reset] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set register [owner $endpoint]
        set clock_pin [get_pins -quiet $register/CLK]
        set clock "-"
        if {$clock_pin ne "" && [info exists launch_clock([get_full_name $clock_pin])]} {
            set clock $launch_clock([get_full_name $clock_pin])
        }
        record reset $reset $endpoint $clock [get_property $path slack]
        incr found
    }
    if {!$found} {
        record reset $reset - - -
    }
}

# ---------------------------------------------------------------------------
# Forwarded clocks at their ports
# ---------------------------------------------------------------------------

foreach port [concat [get_ports clk_cfg_out] [get_ports clk_car_out*]] {
    record forwarded [get_full_name $port] [get_property $port arrival_min_rise] \
        [get_property $port arrival_max_rise]
}

# ---------------------------------------------------------------------------
# Pairs of domains without paths, and the exceptions as read
# ---------------------------------------------------------------------------

foreach {from to} {cfg car car cfg} {
    set launch_clocks [dict keys [dict filter $family value $from]]
    set capture_clocks [dict keys [dict filter $family value $to]]
    set count 0
    foreach delay {max min} {
        incr count [llength [find_timing_paths -from [get_clocks $launch_clocks] \
                                 -to [get_clocks $capture_clocks] -path_delay $delay \
                                 -group_path_count 1000 -endpoint_path_count 1]]
    }
    record paths $from $to $count
}

write_sdc $out_dir/$corner.sdc
record done
close $table
