# ===========================================================================
# views_timing.tcl - routed block timed with one SDC at one corner
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# Parasitics go in before the constraints, because the flow's SDC picks its
# reference registers from the extracted clock arrivals.
read_spef $::env(TIMING_SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
set ::corner $::env(CORNER)
source $::env(TIMING_SDC)

set_operating_conditions -analysis_type on_chip_variation

# Read again, so that no net keeps a reduced model from an arrival that the
# SDC asked for before its last load was set.
read_spef $::env(TIMING_SPEF)

set report [open $::env(TIMING_REPORT).new w]
puts $report "mode $::env(MODE)"
puts $report "sdc $::env(TIMING_SDC)"
puts $report "corner $::env(CORNER)"

# ---------------------------------------------------------------------------
# Reference registers of the port delays
# ---------------------------------------------------------------------------

# The timer's own copy of the constraints shows which reference pin each
# port delay ended up with.
set written $::env(TIMING_REPORT).sdc
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set referenced 0
set understood 0
set references {}
foreach line [split [read $file] \n] {
    if {[string first -reference_pin $line] < 0} {
        continue
    }
    incr referenced
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] &&
        [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        dict set references $clock $pin 1
        incr understood
    }
}
close $file
file delete $written

if {$understood != $referenced} {
    error "views_timing.tcl: [expr {$referenced - $understood}] port delays with a reference pin not understood"
}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        puts $report "reference $clock $pin"
    }
}

# Mean clock arrival at the registers, where the SDC loaded sign-off's
# procedures
dict for {clock pins} $references {
    if {[info commands mean_clock_arrival] ne ""} {
        puts $report [format "mean %s %.4f" $clock [mean_clock_arrival $clock]]
    }
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

puts $report [format "worst setup %.6f" [worst_slack -max]]
puts $report [format "worst hold %.6f" [worst_slack -min]]

set ports {}
foreach object [get_ports *] {
    if {[get_property $object direction] in {input output tristate bidirect}} {
        dict set ports [get_full_name $object] $object
    }
}
foreach name [lsort [dict keys $ports]] {
    set object [dict get $ports $name]
    puts $report "port $name [get_property $object slack_max] [get_property $object slack_min]"
}

puts $report end
close $report
file rename -force $::env(TIMING_REPORT).new $::env(TIMING_REPORT)
