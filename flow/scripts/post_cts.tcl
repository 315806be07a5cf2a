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
    # Six um out, past the 2 um halo in which the grid has no M2 to M5 vias:
    # at 2.5 um (R06) the buffer sat at the end of a rail fed from one side,
    # 3 um from the nearest via stack, and read 9 mV of drop below M9 in the
    # sustained run, against 1 mV for the median cell.
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - round(6.0 * $dbu)}]
    } else {
        set x [expr {[$box xMax] + round(6.0 * $dbu)}]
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
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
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
# Scan order by clock leaf
# --------------------------------------------------------------------------

source $::env(RSJ_SCRIPTS)/scan_reorder.tcl

# --------------------------------------------------------------------------
# Leaf buffers onto their registers
# --------------------------------------------------------------------------

# The tree builder left the leaf buffers of some small gated nets stacked
# beside their gate. In R08 one of them stood 19 um from its nine
# registers, and the routed leaf (84 um, 14.7 fF) gave them 75.9 ps of
# clock slew at TT against a limit of 60. A leaf buffer more than 8 um from
# the centre of its registers is moved there before legalization.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set x 0.0
    set y 0.0
    set registers 0
    set others 0
    foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {[string match clkload* [$load_inst getName]]} continue
        if {![string match SDF* [[$load_inst getMaster] getName]]} { incr others; continue }
        lassign [$load getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr registers
    }
    if {$others || !$registers} continue
    set x [expr {round($x / $registers)}]
    set y [expr {round($y / $registers)}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    if {$distance <= 8.0} continue
    puts [format "post_cts: leaf buffer %s moved %.1f um onto its %d registers" [$inst getName] $distance $registers]
    $inst setLocation $x $y
    incr moved
}
puts "post_cts: $moved leaf buffers moved"

# --------------------------------------------------------------------------
# Branch balance
# --------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(RSJ_SDC)
estimate_parasitics -placement

# The branch of a register: its tap net, or the clock gate above it
proc branch_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[$net getName] in $::rsj_tap_nets} { return [$net getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Mean slow-corner latency of each branch's registers, in ps
proc branch_means {} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        set seconds [expr {[dict exists $corners slow] ? [dict get $corners slow] : [tcl::mathfunc::max {*}[dict values $corners]]}]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { error "post_cts: no database pin for [get_full_name $pin]" }
        set branch [branch_of [$iterm getNet]]
        if {$branch eq ""} continue
        dict update sums $branch entry { lappend entry [expr {$seconds * 1e12}] }
    }
    set means {}
    dict for {branch values} $sums {
        dict set means $branch [list [expr {[tcl::mathfunc::sum 0 {*}$values] / [llength $values]}] [llength $values]]
    }
    return $means
}
proc tcl::mathfunc::sum {args} { tcl::mathop::+ {*}$args }

# Gated branches have a gate and a sub-tree of their own under their feed,
# and come out later than the taps' registers. Each early branch gets
# buffers at its root until it is within half a buffer of the registers'
# mean behind gates. A buffer at the slow corner adds about 15 ps. The skid
# gates that cts_tree.tcl feeds early are left out on purpose.
set buffer_ps 15.0
set means [branch_means]
set gated_sum 0.0
set gated_count 0
dict for {branch entry} $means {
    lassign $entry mean count
    if {$branch in $::rsj_tap_nets || $branch in $::rsj_early_gates} continue
    set gated_sum [expr {$gated_sum + $mean * $count}]
    incr gated_count $count
}
set target [expr {$gated_count ? $gated_sum / $gated_count : 0.0}]

set buffer_master [[ord::get_db] findMaster $::rsj_clock_buffer]
set added 0
dict for {branch entry} $means {
    lassign $entry mean count
    set levels [expr {int(floor(($target - $mean) / $buffer_ps + 0.5))}]
    if {$branch in $::rsj_early_gates} { set levels 0 }
    puts [format "post_cts: branch %-48s %5d registers, mean %6.1f ps, %d buffers" $branch $count $mean [expr {max($levels, 0)}]]
    if {$levels <= 0} continue
    if {$branch in $::rsj_tap_nets} {
        set root [$block findNet $branch]
        set driver NULL
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        set pin $driver
    } else {
        set pin [[$block findInst $branch] findITerm CLK]
    }
    set location [[$pin getInst] getLocation]
    for {set level 0} {$level < $levels} {incr level} {
        set name clk_balance_$added
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set old [$pin getNet]
        $pin disconnect
        $pin connect $net
        if {[$pin isOutputSignal]} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $old
        } else {
            [$buffer findITerm A] connect $old
            [$buffer findITerm Y] connect $net
        }
        incr added
    }
}
puts [format "post_cts: target %.1f ps from %d gated registers, %d balance buffers" $target $gated_count $added]

# --------------------------------------------------------------------------
# Port budgets against the built tree
# --------------------------------------------------------------------------

# The budgets count from the registers' mean arrival, which the balance
# buffers moved.
source $::env(RSJ_SDC)
estimate_parasitics -placement
foreach {branch entry} [branch_means] {
    puts [format "post_cts: balanced %-48s mean %6.1f ps" $branch [lindex $entry 0]]
}
report_clock_latency -clocks core_clk
report_worst_slack -max
report_tns
report_worst_slack -min

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at slow and hold at fast.
# Placement repairs hold with 15 ps of margin against an ideal clock. With
# the tree built and the scan links inside their clock leaves, 5 ps is
# kept for the change from placement to routed parasitics.
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
