# ===========================================================================
# liberty_write.tcl - Liberty view of the routed block
# ===========================================================================

set mode    $::env(MODE)
set corner  $::env(CORNER)
set view    $::env(VIEW)
set work    $::env(WORK_DIR)
set top     $::env(TOP)
file mkdir $work

# ---------------------------------------------------------------------------
# Views, one corner a session
# ---------------------------------------------------------------------------

# With both corners loaded the fast view would take the slow corner's
# clock-to-output, so each session reads one corner alone.
source $::env(FLOW_DIR)/one_corner.tcl
read_corner_views $corner

read_def $::env(LIBERTY_DEF)
read_spef $::env(LIBERTY_SPEF)

# ---------------------------------------------------------------------------
# Constraints without the clock driver
# ---------------------------------------------------------------------------

# The model would count the clock port's driving cell into every arc, so
# that line is left out. The chip's own clock buffer takes its place.
set file [open constraints/$mode.sdc]
set lines [split [read $file] "\n"]
close $file
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s.*\$clock_inputs\s*$} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 1} {
    error "liberty_write.tcl: expected one driving cell line for the clock inputs in constraints/$mode.sdc, found $dropped"
}
set file [open $work/$mode.sdc w]
puts $file [join $kept "\n"]
close $file

set ::clock_tree_built 1
read_sdc $work/$mode.sdc

# The mean clock arrival that the constraints ask for fixes each net's
# reduced load, so the parasitics are read again after them.
read_spef $::env(LIBERTY_SPEF)

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $work/model.lib

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------

# The model leaves the clock outputs without arcs. Each gets one from the
# clock port, measured on the layout over the same slews and loads as a
# table, and a generated clock of the port clock.
set master ""
set forwarded {}
foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[llength $source] != 1 || [llength [get_ports -quiet [get_full_name $source]]] != 1} {
        continue
    }
    if {[get_property $clock is_generated]} {
        lappend forwarded $clock
    } elseif {$master ne ""} {
        error "liberty_write.tcl: more than one clock on an input port in mode $mode"
    } else {
        set master $clock
    }
}
if {$master eq "" || [llength $forwarded] == 0} {
    error "liberty_write.tcl: no port clock or no forwarded clock in mode $mode"
}
set master_port [get_full_name [get_property $master sources]]
set master_period [get_property $master period]

# Underated, as are the model's own delay arcs, since the chip derates
# the instance.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set slews {0.0 0.05 0.1 0.2 0.4 0.8 1.6}
# The first load must stand above a port's own wire and pin capacitance,
# which reached 5.5 fF on a forwarded clock output in release 2.0.
set loads {0.01 0.02 0.05 0.1 0.2 0.4 0.8}
set ports [lmap clock $forwarded {get_full_name [get_property $clock sources]}]

# The timer adds the capacitance that the model gives an output pin to the
# load on it, so each table point is measured with that much less outside.
set file [open $work/model.lib]
set model [read $file]
close $file
foreach port $ports {
    set start [string first "pin(\"$port\")" $model]
    set group [string range $model $start [string first "\}" $model $start]]
    if {$start < 0 || ![regexp {rise_capacitance\s*:\s*([0-9.]+)} $group -> pin_load($port)]} {
        error "liberty_write.tcl: no capacitance of $port in the model"
    }
    if {$pin_load($port) >= [lindex $loads 0]} {
        error "liberty_write.tcl: $port has $pin_load($port) pF of its own, more than the first table load"
    }
}

foreach load $loads {
    foreach port $ports {
        set_load [expr {$load - $pin_load($port)}] [get_ports $port]
    }
    read_spef $::env(LIBERTY_SPEF)
    foreach slew $slews {
        set_input_transition $slew [get_ports $master_port]
        foreach clock $forwarded port $ports {
            set fall_edge [expr {[get_property $clock period] / 2.0}]
            set pin [get_ports $port]
            foreach side {min max} {
                lappend rise($side,$port) [get_property $pin arrival_${side}_rise]
                lappend fall($side,$port) [expr {[get_property $pin arrival_${side}_fall] - $fall_edge}]
                if {$slew == [lindex $slews 0]} {
                    lappend rise_slew($side,$port) [get_property $pin slew_${side}_rise]
                    lappend fall_slew($side,$port) [get_property $pin slew_${side}_fall]
                }
            }
        }
    }
}

proc table {values rows columns} {
    set lines {}
    for {set row 0} {$row < $rows} {incr row} {
        set line {}
        for {set column 0} {$column < $columns} {incr column} {
            lappend line [format %.5f [lindex $values [expr {$column * $rows + $row}]]]
        }
        lappend lines "\"[join $line ,]\""
    }
    return [join $lines ", \\\n          "]
}

# Early delays stand in the group with an sdf_cond, as in the model's own
# arcs. A timer takes the lesser of two arcs for early paths in any case.
set rows [llength $slews]
set columns [llength $loads]
foreach clock $forwarded port $ports {
    set ratio [expr {round([get_property $clock period] / $master_period)}]
    set kind [expr {$ratio == 1 ? "combinational" : "rising_edge"}]
    set sense [expr {$ratio == 1 ? "        timing_sense : positive_unate;\n" : ""}]
    set arc($port) {}
    foreach side {min max} {
        set condition [expr {$side eq "min" ? "        sdf_cond : \"1'b1\";\n" : ""}]
        lappend arc($port) [string cat \
            "      timing() \{\n" \
            "        related_pin : \"$master_port\";\n" \
            $sense \
            "        timing_type : $kind;\n" \
            $condition \
            "        cell_rise(forwarded_delay) \{\n" \
            "          values([table $rise($side,$port) $rows $columns]);\n" \
            "        \}\n" \
            "        rise_transition(forwarded_slew) \{\n" \
            "          values([table $rise_slew($side,$port) 1 $columns]);\n" \
            "        \}\n" \
            "        cell_fall(forwarded_delay) \{\n" \
            "          values([table $fall($side,$port) $rows $columns]);\n" \
            "        \}\n" \
            "        fall_transition(forwarded_slew) \{\n" \
            "          values([table $fall_slew($side,$port) 1 $columns]);\n" \
            "        \}\n" \
            "      \}"]
    }
    append generated [string cat \
        "    generated_clock ([get_name $clock]) \{\n" \
        "      clock_pin : \"$port\";\n" \
        "      master_pin : \"$master_port\";\n" \
        "      divided_by : $ratio;\n" \
        "    \}\n"]
}

set templates [string cat \
    "  lu_table_template(forwarded_delay) \{\n" \
    "    variable_1 : input_net_transition;\n" \
    "    variable_2 : total_output_net_capacitance;\n" \
    "    index_1(\"[join $slews ,]\");\n" \
    "    index_2(\"[join $loads ,]\");\n" \
    "  \}\n" \
    "  lu_table_template(forwarded_slew) \{\n" \
    "    variable_1 : total_output_net_capacitance;\n" \
    "    index_1(\"[join $loads ,]\");\n" \
    "  \}"]

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------

# The model's own comments give way to the generator's line.
set header "/* generated by flow/liberty_write.tcl: $top, mode $mode, $corner corner, routed layout with extracted parasitics */"
set lines [list $header]
set placed 0
foreach line [split $model "\n"] {
    if {[regexp {^\s*/\*.*\*/\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*library\s*\(} $line]} {
        lappend lines $line "  /* Early delays stand in the timing groups with an sdf_cond */"
        incr placed
        continue
    }
    if {[regexp {^\s*cell\s*\(} $line]} {
        lappend lines $templates $line [string trimright $generated "\n"]
        incr placed 2
        continue
    }
    lappend lines $line
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name] && [info exists arc($name)]} {
        lappend lines {*}$arc($name)
        unset arc($name)
        incr placed
    }
}
if {$placed != 3 + [llength $ports] || [array size arc] != 0} {
    error "liberty_write.tcl: could not place the forwarded clocks in the model ([array names arc] left)"
}

set file [open $view.new w]
puts -nonewline $file [join $lines "\n"]
close $file
file rename -force $view.new $view
puts "liberty_write.tcl: $view, clock $master_port, forwarded [join $ports {, }]"
