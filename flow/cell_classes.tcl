# ===========================================================================
# cell_classes.tcl - cells added and removed by a stage, by class
# ===========================================================================

source $::env(FLOW_DIR)/common.tcl

set stage   $::env(CELLS_STAGE)
set stages  {floorplan {} place floorplan final place}
if {![dict exists $stages $stage]} {
    error "cell_classes.tcl: unknown stage $stage"
}
set before [dict get $stages $stage]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set inputs [list $::env(STAGE_IN)]
if {$before ne ""} {
    lappend inputs $::env(CELLS_REFERENCE)
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "cell_classes.tcl: missing input $file"
    }
}

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# Each list opens with the stage that wrote it.
if {$before ne ""} {
    set list [open $::env(CELLS_REFERENCE)]
    gets $list header
    if {$header ne "# cells $before"} {
        error "cell_classes.tcl: $::env(CELLS_REFERENCE) begins \"$header\", not \"# cells $before\""
    }
    while {[gets $list line] >= 0} {
        lassign [split $line \t] name master
        set reference($name) $master
    }
    close $list
}

# ---------------------------------------------------------------------------
# Library
# ---------------------------------------------------------------------------

# Fanout and capacitance limits of the Liberty views. The one-port SRAM
# view gives its outputs 6.4e-14 pF, a unit slip, so a limit under 1 fF is
# taken as unset and the library default applies.
set max_fanout      0
set default_max_cap 0
foreach file $::env(SLOW_LIBS) {
    set in [open $file]
    set cell ""
    set pin ""
    while {[gets $in line] >= 0} {
        regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell
        regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\[\s]+)} $line -> pin
        if {[regexp {^\s*default_max_fanout\s*:\s*([0-9.]+)} $line -> limit] && $max_fanout == 0} {
            set max_fanout [expr {int($limit)}]
        }
        if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit] &&
            $default_max_cap == 0} {
            set default_max_cap $limit
        }
        if {[regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> limit] && $limit >= 0.001 &&
            ![info exists max_cap($cell/$pin)]} {
            set max_cap($cell/$pin) $limit
        }
    }
    close $in
}

proc master_kind {master} {
    set name [$master getName]
    if {[info exists ::kind_of_master($name)]} {
        return $::kind_of_master($name)
    }
    set lib_cell [lindex [get_lib_cells -quiet $name] 0]
    switch -glob $name {
        sg13g2_fill_*   { set kind fill }
        sg13g2_decap_*  { set kind decap }
        sg13g2_antenna* { set kind antenna }
        sg13g2_tie*     { set kind tie }
        sg13g2_dlygate* { set kind delay }
        default {
            if {[$master isBlock]} {
                set kind macro
            } elseif {$lib_cell eq ""} {
                set kind other
            } elseif {[get_property $lib_cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $lib_cell is_inverter]} {
                set kind inverter
            } elseif {[get_property $lib_cell is_clock_gate]} {
                set kind clock_gate
            } elseif {[get_property $lib_cell is_sequential]} {
                set kind register
            } else {
                set kind logic
            }
        }
    }
    set ::kind_of_master($name) $kind
    return $kind
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc pin_capacitance {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_cap($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet [string map {[ \\[ ] \\]} $key]] 0]
        set ::pin_cap($key) [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
    }
    return $::pin_cap($key)
}

proc pin_max_cap {iterm} {
    regsub {\[.*} "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]" "" key
    if {[info exists ::max_cap($key)]} {
        return $::max_cap($key)
    }
    return $::default_max_cap
}

proc lookup {dictionary key {default 0}} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc ceil_div {count size} {
    return [expr {($count + $size - 1) / $size}]
}

# Cells of a tree that gives each of n loads a driver of max_fanout loads,
# level by level, up to a root that drives max_fanout or fewer
proc tree_levels {loads} {
    set levels {}
    while {$loads > $::max_fanout} {
        set loads [ceil_div $loads $::max_fanout]
        lappend levels $loads
    }
    return $levels
}

proc tree_floor {loads} {
    return [tcl::mathop::+ 0 {*}[tree_levels $loads]]
}

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc loads {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend pins $bterm
        }
    }
    return $pins
}

proc is_iterm {pin} {
    return [string match *dbITerm* $pin]
}

proc load_inst {pin} {
    return [expr {[is_iterm $pin] ? [$pin getInst] : "NULL"}]
}

proc pin_location {pin} {
    if {[is_iterm $pin]} {
        return [lrange [$pin getAvgXY] 1 2]
    }
    return [lrange [$pin getFirstPinLocation] 1 2]
}

# Net above inst from which cells of the set run down to it
proc root_net {inst set_name} {
    upvar $set_name members
    set net [input_net $inst]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![info exists members([[$driver getInst] getName])]} {
            break
        }
        set net [input_net [$driver getInst]]
    }
    return $net
}

# Cells of the set reached from net, and the pins beyond them
proc grow {net set_name} {
    upvar $set_name members
    set cells {}
    set leaves {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach pin [loads $net] {
            set load [load_inst $pin]
            if {$load ne "NULL" && [info exists members([$load getName])]} {
                lappend cells $load
                lappend queue {*}[output_nets $load]
            } else {
                lappend leaves $pin
            }
        }
    }
    return [list $cells $leaves]
}

# ---------------------------------------------------------------------------
# Cells of the stage
# ---------------------------------------------------------------------------

set physical {fill decap antenna}
set insts {}
set unplaced 0
set stage_cells 0
set stage_fill 0
set stage_area 0.0
set stage_fill_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind($name) [master_kind [$inst getMaster]]
    if {$kind($name) eq "macro"} {
        continue
    }
    lappend insts $inst
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {$kind($name) in $physical} {
        incr stage_fill
        set stage_fill_area [expr {$stage_fill_area + [area [$inst getMaster]]}]
    } else {
        incr stage_cells
        set stage_area [expr {$stage_area + [area [$inst getMaster]]}]
    }
    if {$before ne "" && ![info exists reference($name)]} {
        set added($name) $inst
    }
}

switch $stage {
    floorplan { set wrong [expr {$unplaced == 0}] }
    place     { set wrong [expr {$unplaced > 0 || $stage_fill > 0}] }
    final     { set wrong [expr {$unplaced > 0 || $stage_fill == 0}] }
}
if {$wrong} {
    error "cell_classes.tcl: $::env(STAGE_IN) is not a $stage database\
           ($unplaced cells unplaced, $stage_fill fill cells)"
}

set list [open $stage_dir/$stage.cells w]
puts $list "# cells $stage"
foreach inst [$block getInsts] {
    puts $list "[$inst getName]\t[[$inst getMaster] getName]"
}
close $list

# ---------------------------------------------------------------------------
# Report format
# ---------------------------------------------------------------------------

set report [open $stage_dir/$stage.rpt w]

proc line {args} {
    puts $::report [join $args]
}

proc rule {title} {
    line
    line $title
    line [string repeat - 75]
}

proc header {} {
    line [format "%-44s %8s %11s %9s" class count "area um2" floor]
}

proc row {class count area {floor -}} {
    line [format "%-44s %8d %11.1f %9s" $class $count [expr {$area + 0.0}] $floor]
}

# ---------------------------------------------------------------------------
# Synthesis netlist
# ---------------------------------------------------------------------------

# The reference is only summed by kind.
if {$before eq ""} {
    rule "Synthesis netlist, $::env(STAGE_IN)"
    header
    set total 0
    foreach class {tie buffer inverter delay clock_gate register logic} \
            title {"tie cells" buffers inverters "delay cells" "clock gates" registers logic} {
        set count 0
        set class_area 0.0
        foreach inst $insts {
            if {$kind([$inst getName]) eq $class} {
                incr count
                set class_area [expr {$class_area + [area [$inst getMaster]]}]
            }
        }
        row $title $count $class_area
        incr total $count
    }
    row "standard cells" $stage_cells $stage_area
    close $report
    if {$total != [llength $insts]} {
        error "cell_classes.tcl: [expr {[llength $insts] - $total}] synthesis cells of no kind"
    }
    exit
}

# ---------------------------------------------------------------------------
# Removed and resized cells
# ---------------------------------------------------------------------------

set reference_cells 0
set reference_fill 0
set reference_area 0.0
set removed {}
set resized 0
set resized_area 0.0
foreach name [array names reference] {
    set master [$db findMaster $reference($name)]
    if {$master eq "NULL"} {
        error "cell_classes.tcl: no master $reference($name) for $name"
    }
    set master_kind [master_kind $master]
    if {$master_kind eq "macro"} {
        continue
    }
    if {$master_kind in $physical} {
        incr reference_fill
    } else {
        incr reference_cells
        set reference_area [expr {$reference_area + [area $master]}]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed [list $name $master]
    } elseif {[[$inst getMaster] getName] ne $reference($name)} {
        incr resized
        set resized_area [expr {$resized_area + [area [$inst getMaster]] - [area $master]}]
    }
}

set removed_count {}
set removed_area {}
set unclassed {}
foreach item $removed {
    lassign $item name master
    switch [master_kind $master] {
        buffer - inverter - delay { set class buffer }
        tie                       { set class tie }
        logic                     { set class logic }
        default {
            lappend unclassed "removed $name ([$master getName])"
            continue
        }
    }
    dict incr removed_count $class
    dict set removed_area $class [expr {[lookup $removed_area $class 0.0] + [area $master]}]
}

# ---------------------------------------------------------------------------
# Fill, delay cells and logic
# ---------------------------------------------------------------------------

# class_of holds the class of each added cell, from the first step below
# that claims it.
proc claim {name class} {
    if {[info exists ::added($name)] && ![info exists ::class_of($name)]} {
        set ::class_of($name) $class
    }
}

proc claimed {inst} {
    if {$inst eq "NULL" || ![info exists ::class_of([$inst getName])]} {
        return ""
    }
    return $::class_of([$inst getName])
}

proc unclaimed {kinds} {
    set names {}
    foreach name [array names ::added] {
        if {![info exists ::class_of($name)] && $::kind($name) in $kinds} {
            lappend names $name
        }
    }
    return $names
}

# Spare cells and their tie cells, placed for metal-only changes
foreach name [array names ::added] {
    if {[string match spare_* $name]} {
        claim $name spare
    }
}

foreach name [unclaimed {fill decap antenna delay logic}] {
    claim $name $kind($name)
}

# Delay cells in chains of single loads that end at an SRAM pin
set delay_at_sram 0
foreach name [array names class_of] {
    if {$class_of($name) ne "delay"} {
        continue
    }
    set next [loads [output_net $added($name)]]
    while {[llength $next] == 1 && [load_inst $next] ne "NULL"} {
        set load [load_inst $next]
        if {[[$load getMaster] isBlock]} {
            incr delay_at_sram
            break
        }
        if {$kind([$load getName]) ni {buffer delay}} {
            break
        }
        set next [loads [output_net $load]]
    }
}

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

# Every tie cell with the buffers and inverters after it, and the pins that
# they hold at 0 or 1. A tie cell may serve max_fanout pins, so the rules
# never ask for a buffer on a constant. The floor of a group is its tie
# cells, less the cells that served it before.
set macro_pins {}
set other_pins {}
set sram_ties {}
set tie_count {}
set kept_serving {}
foreach inst $insts {
    set name [$inst getName]
    if {$kind($name) ne "tie" || [string match spare_* $name]} {
        continue
    }
    set macro ""
    set cells [list $inst]
    set value [string match *tiehi [[$inst getMaster] getName]]
    set queue [list [list [output_net $inst] $value]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net value
        foreach pin [loads $net] {
            set load [load_inst $pin]
            if {$load ne "NULL" && $kind([$load getName]) in {buffer inverter}} {
                lappend cells $load
                set inverted [expr {$kind([$load getName]) eq "inverter" ? !$value : $value}]
                lappend queue [list [output_net $load] $inverted]
            } elseif {$load ne "NULL" && [[$load getMaster] isBlock]} {
                set macro [[$load getMaster] getName]
                dict incr macro_pins "$macro [$load getName] $value"
            } else {
                dict incr other_pins $value
            }
        }
    }
    set group [expr {$macro ne "" ? "sram" : "other"}]
    if {$macro ne ""} {
        dict incr sram_ties $macro
    }
    dict incr tie_count $group
    claim $name tie_$group
    foreach cell [lrange $cells 1 end] {
        claim [$cell getName] constant
    }
    foreach cell $cells {
        if {![info exists added([$cell getName])]} {
            dict incr kept_serving $group
        }
    }
}

set tie_floor(sram) 0
set tie_floor(other) 0
set macro_floor {}
set macro_tied {}
dict for {key pins} $macro_pins {
    set master [lindex $key 0]
    set floor [ceil_div $pins $max_fanout]
    incr tie_floor(sram) $floor
    dict incr macro_floor $master $floor
    dict incr macro_tied $master $pins
}
dict for {value pins} $other_pins {
    incr tie_floor(other) [ceil_div $pins $max_fanout]
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Clock nets are found forward from the clock ports and from the outputs of
# the RTL's clock cells, through buffers and inverters. The cells of the
# clock wrappers keep their RTL names, so they are found by them.
proc is_clock_cell {inst} {
    return [expr {$::kind([$inst getName]) eq "clock_gate" || [regexp {\.u_(buf|dly|mux)$} [$inst getName]]}]
}

set queue {}
foreach port {clk_core scan_clk} {
    lappend queue [[$block findBTerm $port] getNet]
}
foreach inst $insts {
    if {[is_clock_cell $inst]} {
        lappend queue {*}[output_nets $inst]
    }
}
array set clock_net {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[info exists clock_net([$net getName])]} {
        continue
    }
    set clock_net([$net getName]) 1
    foreach pin [loads $net] {
        set load [load_inst $pin]
        if {$load ne "NULL" && $kind([$load getName]) in {buffer inverter delay} && ![is_clock_cell $load]} {
            lappend queue {*}[output_nets $load]
        }
    }
}

set sinks {}
foreach name [array names clock_net] {
    foreach pin [loads [$block findNet $name]] {
        set load [load_inst $pin]
        if {$load eq "NULL"} {
            dict incr sinks "output ports"
            continue
        }
        set pin_name [[$pin getMTerm] getName]
        set load_kind $kind([$load getName])
        if {$load_kind eq "macro" && [string match *_CLK $pin_name]} {
            dict incr sinks "SRAM clock pins"
        } elseif {$load_kind eq "register" && $pin_name eq "CLK"} {
            dict incr sinks "register clock pins"
        } elseif {$load_kind eq "clock_gate" && $pin_name eq "CLK"} {
            dict incr sinks "clock gate clock pins"
        } elseif {$load_kind ni {buffer inverter delay} || [is_clock_cell $load]} {
            dict incr sinks "other pins"
        }
    }
}

array set clock_member {}
foreach name [unclaimed {buffer inverter}] {
    set net [input_net $added($name)]
    if {$net ne "NULL" && [info exists clock_net([$net getName])]} {
        claim $name clock
        set clock_member($name) 1
    }
}

# One tree under each root pin, which may keep max_fanout loads itself
set clock_floor 0
set clock_roots 0
array set seen {}
foreach name [array names clock_member] {
    if {[info exists seen($name)]} {
        continue
    }
    lassign [grow [root_net $added($name) clock_member] clock_member] cells leaves
    foreach cell $cells {
        set seen([$cell getName]) 1
    }
    incr clock_floor [tree_floor [llength $leaves]]
    incr clock_roots
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# Buffers and inverters after scan_en, kept where every load is an SCE pin
# or a kept cell. The deepest cells are decided first.
set scan_en_net [[$block findBTerm scan_en] getNet]
set cone {}
set queue [list [list $scan_en_net 0]]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level
    foreach pin [loads $net] {
        set load [load_inst $pin]
        if {$load ne "NULL" && $kind([$load getName]) in {buffer inverter}} {
            lappend cone [list $load [expr {$level + 1}]]
            lappend queue [list [output_net $load] [expr {$level + 1}]]
        }
    }
}

# SCE pins on net, or -1 where another pin hangs on it
proc sce_pins {net} {
    set count 0
    foreach pin [loads $net] {
        set load [load_inst $pin]
        if {$load ne "NULL" && [[$pin getMTerm] getName] eq "SCE"} {
            incr count
        } elseif {$load eq "NULL" || ![info exists ::scan_member([$load getName])]} {
            return -1
        }
    }
    return $count
}

array set scan_member {}
set scan_cells {}
set scan_sce [dict create 0 0]
foreach pin [loads $scan_en_net] {
    if {[load_inst $pin] ne "NULL" && [[$pin getMTerm] getName] eq "SCE"} {
        dict incr scan_sce 0
    }
}
foreach item [lreverse $cone] {
    lassign $item inst level
    set count [sce_pins [output_net $inst]]
    if {$count < 0} {
        continue
    }
    set scan_member([$inst getName]) 1
    dict incr scan_cells $level
    dict incr scan_sce $level $count
    claim [$inst getName] scan_enable
}
set scan_pins [tcl::mathop::+ {*}[dict values $scan_sce]]
set scan_kept 0
foreach name [array names scan_member] {
    if {![info exists added($name)]} {
        incr scan_kept
    }
}

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# A hold buffer looks like any other buffer with few loads, so the repair's
# own name prefix tells them apart.
foreach name [unclaimed {buffer}] {
    if {[string match hold* $name]} {
        claim $name hold
    }
}

# ---------------------------------------------------------------------------
# Buffers at ports
# ---------------------------------------------------------------------------

proc bterms {net} {
    return [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
}

# Hold buffers may stand between a port buffer and its output port.
foreach name [unclaimed {buffer inverter}] {
    set inst $added($name)
    set net [output_net $inst]
    set next [loads $net]
    while {[llength $next] == 1 && [claimed [load_inst $next]] eq "hold"} {
        set net [output_net [load_inst $next]]
        set next [loads $net]
    }
    foreach bterm [bterms $net] {
        claim $name [expr {[string match scan_out* [$bterm getName]] ? "scan_out" : "port"}]
    }
    set net [input_net $inst]
    foreach bterm [bterms $net] {
        if {[$bterm getIoType] eq "INPUT" && [llength [loads $net]] == 1} {
            claim $name port
        }
    }
}

# ---------------------------------------------------------------------------
# Repair trees on data nets
# ---------------------------------------------------------------------------

# The other added buffers and inverters form trees, each under one driver
# pin, whose leaves are that pin's loads as they would be without them.
# Over max_fanout loads the reason is fanout. Otherwise it is a long wire
# where the pin and wire capacitance exceed the driver's limit, with the
# wire taken as the half-perimeter of driver and loads, and timing where
# they don't.
source $::env(RC_FILE)
set wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]

array set tree_member {}
foreach name [unclaimed {buffer inverter}] {
    set tree_member($name) 1
}

set trees {}
set tree_list [open $stage_dir/$stage.trees w]
puts $tree_list "# driver\treason\tcells\tloads\tload pF\tlimit pF"
array unset seen
foreach name [array names tree_member] {
    if {[info exists seen($name)]} {
        continue
    }
    # A buffer with an open input stays unclaimed and fails the checks.
    set root [root_net $added($name) tree_member]
    if {$root eq "NULL"} {
        continue
    }
    lassign [grow $root tree_member] cells leaves
    foreach cell $cells {
        set seen([$cell getName]) 1
    }
    set driver [$root getFirstOutput]
    set fanout [llength $leaves]
    set load ""
    set limit ""
    if {$fanout > $max_fanout} {
        set class fanout
        set floor [ceil_div [expr {$fanout - $max_fanout}] [expr {$max_fanout - 1}]]
    } else {
        set load 0.0
        set xs {}
        set ys {}
        foreach pin [concat [expr {$driver eq "NULL" ? [$root getBTerms] : $driver}] $leaves] {
            if {[is_iterm $pin] && [$pin isInputSignal]} {
                set load [expr {$load + [pin_capacitance $pin]}]
            }
            lassign [pin_location $pin] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        set load [expr {$load + $length * $wire_cap}]
        set limit [expr {$driver eq "NULL" ? $default_max_cap : [pin_max_cap $driver]}]
        if {$load > $limit} {
            set class long_wire
            set floor [expr {int(ceil($load / $limit)) - 1}]
        } else {
            set class timing
            set floor 0
        }
    }
    foreach cell $cells {
        claim [$cell getName] $class
    }
    dict lappend trees $class [list [llength $cells] $fanout $floor]
    set driver_name [expr {$driver eq "NULL" ? [$root getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    puts $tree_list [join [list $driver_name $class [llength $cells] $fanout \
        [expr {$load eq "" ? "" : [format %.4f $load]}] $limit] \t]
}
close $tree_list

proc tree_sum {class field} {
    set sum 0
    foreach tree [lookup $::trees $class {}] {
        incr sum [lindex $tree $field]
    }
    return $sum
}

# Two added inverters in series, where one buffer would serve
set inverter_pairs 0
set pair_area 0.0
foreach name [array names tree_member] {
    if {$kind($name) ne "inverter"} {
        continue
    }
    set next [loads [output_net $added($name)]]
    set load [expr {[llength $next] == 1 ? [load_inst $next] : "NULL"}]
    if {$load ne "NULL" && [info exists tree_member([$load getName])] &&
        $kind([$load getName]) eq "inverter"} {
        incr inverter_pairs
        set pair_area [expr {$pair_area + [area [$added($name) getMaster]] + [area [$load getMaster]]}]
    }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set added_count {}
set added_area {}
foreach name [array names added] {
    if {![info exists class_of($name)]} {
        lappend unclassed "added $name ([[$added($name) getMaster] getName])"
        continue
    }
    dict incr added_count $class_of($name)
    dict set added_area $class_of($name) \
        [expr {[lookup $added_area $class_of($name) 0.0] + [area [$added($name) getMaster]]}]
}

# A floor is the fewest cells that the library's limits allow for the
# class's work, or '-' where the limits ask for none and the cells serve
# timing alone.
set classes {
    spare       "spare cells and their tie cells"
    tie_sram    "tie cells, SRAM pins"
    tie_other   "tie cells, other pins"
    constant    "buffers and inverters on constants"
    scan_enable "scan enable tree"
    scan_out    "scan chain output buffers"
    port        "port buffers"
    clock       "clock tree"
    fanout      "repair trees, fanout"
    long_wire   "repair trees, long wire"
    timing      "repair trees, timing"
    hold        "hold repair"
    delay       "delay cells"
    logic       "restructured logic"
    antenna     "antenna diodes"
    decap       "decap cells"
    fill        "fill cells"
}
set floors [dict create \
    tie_sram    [expr {max(0, $tie_floor(sram) - [lookup $kept_serving sram])}] \
    tie_other   [expr {max(0, $tie_floor(other) - [lookup $kept_serving other])}] \
    constant    0 \
    scan_enable [expr {max(0, [tree_floor $scan_pins] - $scan_kept)}] \
    scan_out    0 \
    port        0 \
    clock       $clock_floor \
    fanout      [tree_sum fanout 2] \
    long_wire   [tree_sum long_wire 2]]

set titles {place "Placement" final "Clock tree, routing and fill"}
rule "[dict get $titles $stage], from the $before stage: $::env(STAGE_IN)"
header
row "standard cells before" $reference_cells $reference_area
line "added"
set added_cells 0
set added_fill 0
set floor_cells 0
set floor_sum 0
dict for {class title} $classes {
    set count [lookup $added_count $class]
    set floor [lookup $floors $class -]
    row "  $title" $count [lookup $added_area $class 0.0] $floor
    if {$class in $physical} {
        incr added_fill $count
        continue
    }
    incr added_cells $count
    if {$floor ne "-"} {
        incr floor_cells $count
        incr floor_sum $floor
    }
}
line "removed"
set removed_cells 0
foreach class {buffer tie logic} title {"buffers and inverters" "tie cells" "restructured logic"} {
    set count [lookup $removed_count $class]
    row "  $title" [expr {-$count}] [expr {0.0 - [lookup $removed_area $class 0.0]}]
    incr removed_cells $count
}
row "cells kept and resized" $resized $resized_area
row "standard cells after" $stage_cells $stage_area
row "fill, decap and antenna cells after" $stage_fill $stage_fill_area
line
row "added cells of classes with a floor" $floor_cells 0.0 $floor_sum
row "inverters in pairs, one buffer a pair" [expr {2 * $inverter_pairs}] $pair_area $inverter_pairs

# ---------------------------------------------------------------------------
# Details
# ---------------------------------------------------------------------------

rule "Tie cells by the pins that they hold"
line [format "%-44s %8s %11s %9s" group pins "tie cells" floor]
dict for {master pins} $macro_tied {
    line [format "%-44s %8d %11d %9d" $master $pins [dict get $sram_ties $master] \
        [dict get $macro_floor $master]]
}
dict for {value pins} $other_pins {
    line [format "%-44s %8d %11s %9d" "other pins held at $value" $pins "" [ceil_div $pins $max_fanout]]
}
line [format "%-44s %8d %11d %9d" "other pins" [tcl::mathop::+ 0 {*}[dict values $other_pins]] \
    [lookup $tie_count other] $tie_floor(other)]

rule "Scan enable tree"
line [format "%-8s %8s %10s" level cells "SCE pins"]
foreach level [lsort -integer [dict keys $scan_sce]] {
    if {[lookup $scan_cells $level] + [lookup $scan_sce $level] == 0} {
        continue
    }
    line [format "%-8d %8d %10d" $level [lookup $scan_cells $level] [lookup $scan_sce $level]]
}
line "cells [array size scan_member], $scan_kept of them from before, serving $scan_pins SCE pins"
line "floor by level from the pins: [join [tree_levels $scan_pins] { + }] = [tree_floor $scan_pins]"

rule "Clock network"
dict for {sink count} $sinks {
    line [format "%-44s %8d" $sink $count]
}
line "clock sinks, registers and SRAMs: [expr {[lookup $sinks {register clock pins}] + [lookup $sinks {SRAM clock pins}]}]"
line "added buffers [lookup $added_count clock] under $clock_roots root pins, floor $clock_floor"

rule "Repair trees on data nets"
line [format "%-12s %8s %8s %10s %9s" reason trees cells "old loads" floor]
foreach class {fanout long_wire timing} {
    line [format "%-12s %8d %8d %10d %9s" $class [llength [lookup $trees $class {}]] \
        [tree_sum $class 0] [tree_sum $class 1] [lookup $floors $class -]]
}
line "wire at [format %.3f [expr {$wire_cap * 1000}]] fF/um, limits of $max_fanout loads and\
      [format %.2f $default_max_cap] pF where the pin has none of its own"
line "every tree in $stage.trees"
if {[lookup $added_count delay] > 0} {
    line "delay cells in chains that end at an SRAM pin: $delay_at_sram of [lookup $added_count delay]"
}
close $report

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set problems {}
if {[llength $unclassed] > 0} {
    lappend problems "[llength $unclassed] cells of no class, such as [lrange $unclassed 0 4]"
}
if {$reference_cells + $added_cells - $removed_cells != $stage_cells} {
    lappend problems "$reference_cells + $added_cells - $removed_cells cells, but the stage has $stage_cells"
}
if {$reference_fill + $added_fill != $stage_fill} {
    lappend problems "$reference_fill + $added_fill fill cells, but the stage has $stage_fill"
}
if {[llength $problems] > 0} {
    error "cell_classes.tcl: [join $problems {; }]"
}
