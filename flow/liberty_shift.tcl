# ===========================================================================
# liberty_shift.tcl - copy of a view with one pin's arcs delayed
# ===========================================================================

lassign $argv view pin shift
if {[llength $argv] != 3 || ![string is double -strict $shift]} {
    puts stderr "usage: tclsh liberty_shift.tcl VIEW PIN NANOSECONDS"
    exit 2
}

set file [open $view]
set lines [split [read $file] "\n"]
close $file

proc shift_values {line shift} {
    set parts [split $line "\""]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set values [lmap value [split [lindex $parts $index] ,] {format %.5f [expr {$value + $shift}]}]
        lset parts $index [join $values ,]
    }
    return [join $parts "\""]
}

# Every value of the delay tables in the pin's group moves by the shift.
set state before
set depth 0
set table 0
set changed 0
set copy {}
foreach line $lines {
    if {$state eq "before" && [string first "pin(\"$pin\")" $line] >= 0} {
        set state inside
    }
    if {$state eq "inside"} {
        if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set table 1
        } elseif {$table && [string first "\"" $line] >= 0} {
            set line [shift_values $line $shift]
            incr changed
        }
        if {[string first ";" $line] >= 0} {
            set table 0
        }
        incr depth [regexp -all "\{" $line]
        incr depth [expr {-[regexp -all "\}" $line]}]
        if {$depth == 0} {
            set state after
        }
    }
    lappend copy $line
}
if {$changed == 0} {
    puts stderr "liberty_shift.tcl: no delay table of pin $pin in $view"
    exit 1
}
puts -nonewline [join $copy "\n"]
