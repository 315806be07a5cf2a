# ==========================================================================
# post_cts.tcl: macro clocks, port budgets and repair after CTS
# ==========================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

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
# Branches kept off the register files
# --------------------------------------------------------------------------

# The register files block M1 to M4, and clock wires run on M4 to M7, so a
# horizontal clock wire cannot cross a register file on M4. In R15 the tree
# builder fed three leaf buffers west of the parent store from a branch
# buffer 38 um east of them, across two register files. The wire was routed
# through the 2 um channel between the macro rows, 176 um for a 58 um span,
# and those leaves clocked their registers 118 ps after the earliest at SS.
# The buffers of one driver that it reaches only across a register file,
# by either L-shaped route, get a driver of their own: a buffer of the
# same cell and level, fed from the first driver's input net and placed at
# their centre, if that point lies outside the register files and is
# reached from the net's driver, and reaches each of them, without
# crossing one. Their latency stays that of their level. Where the centre
# fails any of these, the buffers are left as the tree builder made them.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::macro_boxes $macro_boxes

# 1 if a horizontal wire at height y from x0 to x1 crosses a register file
proc crosses_macro {x0 x1 y} {
    foreach box $::macro_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$y > $box_y0 && $y < $box_y1 && max($x0, $x1) > $box_x0 && min($x0, $x1) < $box_x1} { return 1 }
    }
    return 0
}

# 1 if both L-shaped routes between the two points cross a register file
proc blocked_route {x0 y0 x1 y1} {
    expr {[crosses_macro $x0 $x1 $y0] && [crosses_macro $x0 $x1 $y1]}
}

proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x >= $box_x0 && $x <= $box_x1 && $y >= $box_y0 && $y <= $box_y1} { return 1 }
    }
    return 0
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The buffers of a tree, root side first
proc tree_buffers {root} {
    set buffers {}
    set nets [list $root]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend buffers $inst
                lappend next $output
            }
        }
        set nets $next
    }
    return $buffers
}

set split 0
foreach root_name $::rsj_tree_roots {
    set root [$block findNet $root_name]
    if {$root eq "NULL"} continue
    foreach driver [tree_buffers $root] {
        lassign [inst_centre $driver] driver_x driver_y
        set output [[$driver findITerm Y] getNet]
        set blocked {}
        foreach iterm [$output getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            if {[blocked_route $driver_x $driver_y {*}[inst_centre $inst]]} { lappend blocked $inst }
        }
        if {![llength $blocked]} continue
        set x 0
        set y 0
        foreach inst $blocked {
            lassign [inst_centre $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set x [expr {$x / [llength $blocked]}]
        set y [expr {$y / [llength $blocked]}]
        set names [lmap inst $blocked { $inst getName }]
        set input [[$driver findITerm A] getNet]
        set feeder [net_driver $input]
        set reason ""
        if {[inside_macro $x $y]} {
            set reason "their centre lies in a register file"
        } elseif {$feeder ne "" && [blocked_route {*}[inst_centre $feeder] $x $y]} {
            set reason "their centre is reached only across a register file"
        } else {
            foreach inst $blocked {
                if {[blocked_route $x $y {*}[inst_centre $inst]]} { set reason "their centre reaches [$inst getName] only across a register file" }
            }
        }
        if {$reason ne ""} {
            puts "post_cts: [join $names {, }] reached from [$driver getName] only across a register file, left as built: $reason"
            continue
        }
        set name clk_split_$split
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buf]
        set half_width [expr {[[$driver getMaster] getWidth] / 2}]
        set half_height [expr {[[$driver getMaster] getHeight] / 2}]
        $buffer setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        foreach inst $blocked {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $net
        }
        puts [format "post_cts: %s fed by %s at (%.1f, %.1f) um beside %s, which reached them only across a register file" \
            [join $names {, }] ${name}_buf [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$driver getName]]
        incr split
    }
}
puts "post_cts: $split buffers added beside the register files"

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

# A register file's clock pins load 25 fF each, so every macro gets a
# buffer of its own beside its pins. On a leaf buffer's input net, as far
# as R15, that buffer clocked the macros 20 to 40 ps after the registers
# around them, since it drives 50 fF. It is fed one level higher, from the
# input net of the buffer that drives a leaf buffer, so that the buffer it
# skips makes up for the extra load: the nearest such buffer that it
# reaches without crossing a register file, if that one stands within
# 50 um, and otherwise the nearest such buffer at all. In a trial on R16's
# placement, a feed taken 82 um away to avoid the crossing loaded its
# branch and made a whole quadrant's leaves 8 ps later, and a leaf-level
# feed across the parent store clocked two register files 22 ps after the
# latest register.
set parent_feeds {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [tap_of $net] eq ""} continue
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} { lappend leaves $inst; break }
        }
    }
    if {![llength $leaves]} continue
    set parent [net_driver $net]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set feed [[$parent findITerm A] getNet]
    if {$feed eq "NULL" || [tap_of $feed] eq ""} continue
    lappend parent_feeds [list {*}[inst_centre $parent] $feed]
}

# The nearest of the buffers to (x, y), among those that reach it without
# crossing a register file if any_route is 0: its distance and the net
# that feeds it
proc nearest_feed {feeds x y any_route} {
    set best [list 1e18 ""]
    foreach feed $feeds {
        lassign $feed feed_x feed_y net
        if {!$any_route && [blocked_route $feed_x $feed_y $x $y]} continue
        set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
        if {$distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    return $best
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

    lassign [nearest_feed $parent_feeds $x $y 0] best_distance feed
    set level "a branch that reaches it without crossing a register file"
    if {$feed eq "" || $best_distance > 50.0 * $dbu} {
        lassign [nearest_feed $parent_feeds $x $y 1] best_distance feed
        set level "the nearest branch"
    }
    if {$feed eq ""} { error "post_cts: no branch of a tap tree reaches $inst_name" }

    set name clk_macro_$index
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $net }
    puts [format "post_cts: %s clocked by %s from %s, %s, %.1f um from it" \
        $inst_name $name [$feed getName] $level [expr {$best_distance / double($dbu)}]]
    incr index
}

# --------------------------------------------------------------------------
# Scan order by clock leaf
# --------------------------------------------------------------------------

source $::env(RSJ_SCRIPTS)/scan_reorder.tcl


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
