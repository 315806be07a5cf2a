# ==========================================================================
# scan_reorder.tcl: scan chains reordered by clock leaf after CTS
# ==========================================================================

# Sourced by post_cts.tcl before timing repair. Each chain keeps its ports
# and its registers, which keeps the chains balanced. Inside a chain the
# registers are put in order of their leaf clock net, so that almost every
# scan link joins two registers on one leaf buffer. Links across leaves
# carry the skew between branches as hold time; at placement they were
# ordered by location alone, and the first tree's repair spent 9,323 of
# its 17,857 hold buffers on scan inputs.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc scan_is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc scan_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Next register of a chain behind a net, through repeaters; the repeaters
# passed are collected in ::scan_repeaters
proc scan_next {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[scan_is_register $load] && [[$iterm getMTerm] getName] eq "SI"} {
                return $load
            }
            if {[scan_is_repeater $load]} {
                lappend ::scan_repeaters $load
                lappend nets [scan_output_net $load]
            }
        }
    }
    return NULL
}

# Register behind a D pin through repeaters, or NULL
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return NULL }
        if {[scan_is_register $driver]} { return $driver }
        if {![scan_is_repeater $driver]} { return NULL }
        set net [[scan_input $driver] getNet]
    }
    return NULL
}

proc scan_place {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest item first, from a start point; each item is {x y payload}
proc scan_greedy {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 2]
        lassign $item x y
    }
    return $order
}

# --------------------------------------------------------------------------
# Chains as stitched
# --------------------------------------------------------------------------

set chains {}
set ::scan_repeaters {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(core|fabric)_in\[\d+\]$} [$bterm getName]]} continue
    set name [$bterm getName]
    set first [scan_next [$bterm getNet]]
    if {$first eq "NULL"} { error "scan_reorder: $name reaches no scan input" }
    set head_net [[$first findITerm SI] getNet]

    set members {}
    set inst $first
    while {$inst ne "NULL"} {
        lappend members $inst
        if {[llength $members] > 100000} { error "scan_reorder: $name does not end" }
        set inst [scan_next [[$inst findITerm QN] getNet]]
    }

    # Tail: the pin on the last register's output that leads to the scan-out
    # port. Only repeaters that drive nothing but the path to the port may
    # move with it: a repeater that also drives logic (R08: a repair buffer
    # on a tag-table register) would take that logic to the new last register.
    set out_name [string map {_in\[ _out\[} $name]
    set out [$block findBTerm $out_name]
    set net [$out getNet]
    set tail [list bterm $out]
    set exclusive 1
    while {[scan_driver $net] ne [lindex $members end]} {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![scan_is_repeater $driver]} {
            error "scan_reorder: $out_name is not driven by the last register of $name"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { set exclusive 0 }
        set input [scan_input $driver]
        if {$exclusive} {
            set tail [list iterm $input]
        } else {
            lappend ::scan_repeaters $driver
        }
        set net [$input getNet]
    }
    dict set chains $name [list $head_net $members $tail]
}

# --------------------------------------------------------------------------
# New order inside each chain
# --------------------------------------------------------------------------

# A register whose D comes from the register before it stays right behind
# it, which keeps each synchronizer's two stages together and the first
# stage off a chain's end.
set moved 0
set links 0
set cross 0
dict for {name chain} $chains {
    lassign $chain head_net members tail

    set units {}
    set previous ""
    foreach inst $members {
        if {$previous ne "" && [scan_source [$inst findITerm D]] eq $previous && [llength [lindex $units end]] == 1} {
            lset units end [list $previous $inst]
        } else {
            lappend units [list $inst]
        }
        set previous $inst
    }

    set groups {}
    foreach unit $units {
        dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set group_items {}
    dict for {leaf group} $groups {
        set x 0
        set y 0
        foreach unit $group {
            lassign [scan_place [lindex $unit 0]] unit_x unit_y
            set x [expr {$x + $unit_x / double([llength $group])}]
            set y [expr {$y + $unit_y / double([llength $group])}]
        }
        lappend group_items [list $x $y $group]
    }
    lassign [scan_place [lindex $members 0]] x y

    set order {}
    foreach group [scan_greedy $group_items $x $y] {
        set unit_items {}
        foreach unit $group {
            lappend unit_items [list {*}[scan_place [lindex $unit 0]] $unit]
        }
        foreach unit [scan_greedy $unit_items $x $y] {
            lappend order {*}$unit
            lassign [scan_place [lindex $unit end]] x y
        }
    }
    if {[llength $order] != [llength $members]} { error "scan_reorder: $name lost registers" }

    # Relink
    set driver_net $head_net
    set leaf ""
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $driver_net} {
            $si disconnect
            $si connect $driver_net
            incr moved
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$leaf ne "" && $clock ne $leaf} { incr cross }
        set leaf $clock
        incr links
        set driver_net [[$inst findITerm QN] getNet]
    }
    lassign $tail kind item
    if {$kind eq "bterm"} {
        $item connect $driver_net
    } else {
        $item disconnect
        $item connect $driver_net
    }
}

# --------------------------------------------------------------------------
# Repeaters left without loads
# --------------------------------------------------------------------------

set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst [lsort -unique $::scan_repeaters] {
        set net [scan_output_net $inst]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
            lappend kept $inst
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set changed 1
    }
    set ::scan_repeaters $kept
}

puts "scan_reorder: [dict size $chains] chains, $links registers, $moved scan inputs moved, $cross links across clock leaves, $removed repeaters removed"
