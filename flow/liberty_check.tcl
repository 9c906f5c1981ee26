# ===========================================================================
# liberty_check.tcl - Liberty view against flat timing of the layout
# ===========================================================================

set view     $::env(VIEW)
set flat_dir $::env(FLAT_DIR)
set corner   $::env(CORNER)
set top      $::env(TOP)
set limit    0.020

# ---------------------------------------------------------------------------
# Wrapper of one instance
# ---------------------------------------------------------------------------

# The cell library gives the port drivers of the constraints.
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
read_liberty [lindex $libs 0]
read_liberty $view
read_verilog $flat_dir/wrapper.v
link_design ${top}_wrapper

# ---------------------------------------------------------------------------
# Clocks as the view gives them
# ---------------------------------------------------------------------------

set file [open $view]
set text [read $file]
close $file
set generated {}
foreach {-> name body} [regexp -all -inline {generated_clock\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^\}]*)\}} $text] {
    if {![regexp {clock_pin\s*:\s*"?([^";]+)"?\s*;} $body -> port] ||
        ![regexp {master_pin\s*:\s*"?([^";]+)"?\s*;} $body -> master] ||
        ![regexp {divided_by\s*:\s*(\d+)\s*;} $body -> ratio]} {
        error "liberty_check.tcl: cannot read generated clock $name in $view"
    }
    lappend generated [list $name $port $master $ratio]
}
if {[llength $generated] == 0} {
    error "liberty_check.tcl: $view has no generated clock"
}

source $flat_dir/wrapper_clocks.sdc
set master_clock [all_clocks]
if {[llength $master_clock] != 1} {
    error "liberty_check.tcl: expected one port clock in $flat_dir/wrapper_clocks.sdc"
}
foreach clock $generated {
    lassign $clock name port master ratio
    if {$ratio == 1} {
        create_generated_clock -name $name -source [get_ports $master] -combinational [get_ports $port]
        continue
    }
    create_generated_clock -name $name -source [get_ports $master] -divide_by $ratio [get_ports $port]

    # The view times the divided registers from the port clock, so their
    # ports keep the divided clock's edges only through these multicycles.
    set_multicycle_path -setup $ratio -end -from [get_clocks $name] -to $master_clock
    set_multicycle_path -hold [expr {$ratio - 1}] -end -from [get_clocks $name] -to $master_clock
    set_multicycle_path -setup $ratio -start -from $master_clock -to [get_clocks $name]
    set_multicycle_path -hold [expr {$ratio - 1}] -start -from $master_clock -to [get_clocks $name]
}
set_propagated_clock [all_clocks]
source $flat_dir/wrapper_ports.sdc

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

set report [open $::env(REPORT) w]
set failures 0

proc differ {flat model} {
    if {$flat eq "INF" || $model eq "INF"} {
        return [expr {$flat eq $model ? 0.0 : "INF"}]
    }
    return [expr {$model - $flat}]
}

set largest_any {0.0 none}

proc judge {item flat model} {
    set difference [differ $flat $model]
    if {$difference eq "INF" || abs($difference) > $::limit} {
        incr ::failures
        puts $::report [format "FAIL %-34s flat %10s  view %10s" $item $flat $model]
    }
    if {$difference ne "INF" && abs($difference) > abs([lindex $::largest_any 0])} {
        set ::largest_any [list $difference $item]
    }
    return $difference
}

set file [open $flat_dir/figures.tsv]
set figures [split [string trim [read $file]] "\n"]
close $file

set bounded {}
foreach line $figures {
    if {[lindex $line 0] eq "bounded"} {
        lappend bounded [lindex $line 1]
    }
}

puts $report "Liberty view [file tail $view] against flat timing, $corner corner, limit [expr {$limit * 1000}] ps"
puts $report ""

# Port slacks
foreach group {input,setup input,hold output,setup output,hold} {
    set count($group) 0
    set untimed($group) 0
}
set ports 0
foreach line $figures {
    if {[lindex $line 0] ne "port"} {
        continue
    }
    lassign $line -> name direction setup hold setup_signoff hold_signoff
    incr ports
    set port [get_ports $name]
    if {[llength $port] != 1} {
        error "liberty_check.tcl: port $name is missing from the wrapper"
    }
    if {$name in $bounded} {
        lappend skipped [list $name $setup [get_property $port slack_max]]
        continue
    }
    foreach check {setup hold} flat [list $setup $hold] signoff [list $setup_signoff $hold_signoff] \
            property {slack_max slack_min} {
        set group $direction,$check
        set model [get_property $port $property]
        set difference [judge "$check $name" $flat $model]
        if {$flat eq "INF" && $model eq "INF"} {
            incr untimed($group)
            continue
        }
        incr count($group)
        if {![info exists worst($group)] || $signoff < [lindex $worst($group) 0]} {
            set worst($group) [list $signoff $flat $model $name]
        }
        if {$difference ne "INF" && (![info exists largest($group)] ||
                                     abs($difference) > abs([lindex $largest($group) 0]))} {
            set largest($group) [list $difference $name]
        }
    }
}
if {$ports == 0} {
    error "liberty_check.tcl: no port figures in $flat_dir/figures.tsv"
}

puts $report [format "%-14s %5s %7s  %-22s %9s %9s %9s  %9s" ports timed untimed \
    "worst port" "sign-off" "flat" "view" "largest"]
foreach group [lsort [array names count]] {
    if {![info exists worst($group)]} {
        puts $report [format "%-14s %5d %7d" $group 0 $untimed($group)]
        continue
    }
    lassign $worst($group) signoff flat model name
    set largest_text [expr {[info exists largest($group)] ?
        [format "%+6.1f ps" [expr {1000 * [lindex $largest($group) 0]}]] : "-"}]
    puts $report [format "%-14s %5d %7d  %-22s %9.3f %9.3f %9.3f  %9s" $group $count($group) \
        $untimed($group) $name $signoff $flat $model $largest_text]
}
puts $report ""
puts $report "Slacks in ns. Flat and view are timed without clock uncertainty and"
puts $report "without CRPR, which a Liberty arc cannot carry. Sign-off has both."
puts $report ""
if {[info exists skipped]} {
    foreach entry $skipped {
        puts $report [format "not judged %-18s flat setup %8.3f, view %8s (maximum delay from the pin, ignoring latency)" {*}$entry]
    }
    puts $report ""
}

# Forwarded clocks
puts $report [format "%-16s %9s %9s %9s %9s   (ns from the port clock, flat / view)" \
    "forwarded" "rise min" "rise max" "fall min" "fall max"]
set forwarded 0
foreach line $figures {
    if {[lindex $line 0] ne "forwarded"} {
        continue
    }
    lassign $line -> name rise_min rise_max fall_min fall_max
    incr forwarded
    set pin [get_ports $name]
    set clock [lsearch -exact -inline -index 1 $generated $name]
    if {$clock eq ""} {
        incr failures
        puts $report "FAIL forwarded $name has no generated clock in the view"
        continue
    }
    set fall_edge [expr {[get_property [get_clocks [lindex $clock 0]] period] / 2.0}]
    set model [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        [expr {[get_property $pin arrival_min_fall] - $fall_edge}] \
        [expr {[get_property $pin arrival_max_fall] - $fall_edge}]]
    foreach item {"rise min" "rise max" "fall min" "fall max"} flat [list $rise_min $rise_max $fall_min $fall_max] \
            value $model {
        judge "$name $item" $flat $value
    }
    puts $report [format "%-16s %9.3f %9.3f %9.3f %9.3f" $name $rise_min $rise_max $fall_min $fall_max]
    puts $report [format "%-16s %9.3f %9.3f %9.3f %9.3f" "" {*}$model]
}
if {$forwarded != [llength $generated]} {
    incr failures
    puts $report "FAIL $forwarded forwarded clocks in flat timing, [llength $generated] in the view"
}
puts $report ""

# Insertion delay, underated on both sides
set_timing_derate -early 1.0
set_timing_derate -late  1.0
foreach line $figures {
    if {[lindex $line 0] ne "insertion"} {
        continue
    }
    lassign $line -> clock early late
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> model_early model_late]} {
        error "liberty_check.tcl: no latency of $clock in\n$text"
    }
    judge "insertion min $clock" $early $model_early
    judge "insertion max $clock" $late $model_late
    puts $report [format "insertion %-8s min %7.3f / %7.3f  max %7.3f / %7.3f  (ns, flat / view)" \
        $clock $early $model_early $late $model_late]
    set insertion 1
}
if {![info exists insertion]} {
    error "liberty_check.tcl: no insertion delay in $flat_dir/figures.tsv"
}

puts $report ""
puts $report [format "largest difference %+.1f ps, %s" [expr {1000 * [lindex $largest_any 0]}] [lindex $largest_any 1]]
puts $report [expr {$failures ? "FAILED: $failures items" : "PASSED"}]
close $report
exit [expr {$failures ? 1 : 0}]
