# ==========================================================================
# post_cts.tcl: macro clocks, port budgets and repair after CTS
# ==========================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Register file clocks onto the register tree
# --------------------------------------------------------------------------

# The tap net above a clock net, through buffers alone; empty behind a gate
proc tap_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[$net getName] in $::rsj_tap_nets} { return [$net getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# A register file's clock pins load 25 fF each, so every macro gets a leaf
# buffer of its own beside its pins. That buffer is fed like the leaf
# buffers nearest to it, from the same net of a tap's tree, which clocks
# the macro with the registers around it.
set leaf_buffers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [tap_of $net] eq ""} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set registers 0
        foreach load [$output getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} { incr registers }
        }
        if {!$registers} continue
        set box [$inst getBBox]
        lappend leaf_buffers [list [$box xMin] [$box yMin] $net]
    }
}

set macros {}
foreach entry $::rsj_macro_clock_pins {
    dict lappend macros [lindex $entry 0] [lindex $entry 1]
}

set buffer_master [[ord::get_db] findMaster $::rsj_clock_buffer]
set index 0
dict for {inst_name pin_names} $macros {
    set inst [$block findInst $inst_name]
    set box  [$inst getBBox]
    set x 0
    set y 0
    foreach pin_name $pin_names {
        lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pin_names]}]
        set y [expr {$y + $pin_y / [llength $pin_names]}]
    }
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - round(2.5 * $dbu)}]
    } else {
        set x [expr {[$box xMax] + round(2.5 * $dbu)}]
    }

    set feed ""
    set best_distance 1e18
    foreach leaf $leaf_buffers {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set feed $net
        }
    }
    if {$feed eq ""} { error "post_cts: no leaf buffer of a tap tree for $inst_name" }

    set name clk_macro_$index
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $net }
    puts [format "post_cts: %s clocked by %s from %s, %.1f um from its nearest leaf buffer" \
        $inst_name $name [$feed getName] [expr {$best_distance / double($dbu)}]]
    incr index
}

# --------------------------------------------------------------------------
# Gated sub-trees
# --------------------------------------------------------------------------

# Buffer levels from a clock net down to its deepest register
proc tree_depth {net} {
    set depth 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set depth [expr {max($depth, 1 + [tree_depth $output])}]
    }
    return $depth
}

# The tree builder gives a small gated group one buffer level less than
# the rest, which clocks it about 30 ps early. Each such gate gets a buffer
# ahead of its clock pin for every level that its sub-tree lacks.
set gate_depths {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set feed [[$inst findITerm CLK] getNet]
    if {$feed eq "NULL" || ![string match clk_gate_* [$feed getName]]} continue
    dict set gate_depths $inst [tree_depth [[$inst findITerm GCLK] getNet]]
}
set deepest [tcl::mathfunc::max 0 {*}[dict values $gate_depths]]

set buffer_master [[ord::get_db] findMaster $::rsj_clock_buffer]
set index 0
dict for {inst depth} $gate_depths {
    set location [$inst getLocation]
    for {set level $depth} {$level < $deepest} {incr level} {
        set pin [$inst findITerm CLK]
        set feed [$pin getNet]
        set name clk_gate_delay_$index
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        incr index
    }
}
puts "post_cts: $index buffers ahead of gates whose sub-trees are under $deepest levels"

# --------------------------------------------------------------------------
# Port budgets against the built tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(RSJ_SDC)

estimate_parasitics -placement
report_clock_latency -clocks core_clk
report_worst_slack -max
report_tns
report_worst_slack -min

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at slow and hold at fast,
# with HOLD_SLACK_MARGIN.
repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
