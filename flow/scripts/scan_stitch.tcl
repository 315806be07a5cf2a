# ==========================================================================
# scan_stitch.tcl: scan chains by location after global placement
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set asynchronous_ports {plane_down core_rst_n fabric_rst_n}
set chain_count  {core_clk 16 fabric_clk 2}
set chain_ports  {core_clk {scan_core_in scan_core_out} fabric_clk {scan_fabric_in scan_fabric_out}}
set strip_width  10.0

# --------------------------------------------------------------------------
# Netlist tracing
# --------------------------------------------------------------------------

proc is_buffer {master} {
    regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind item
        if {$kind eq "port"} { return $item }
        if {$kind ne "pin"} { return "" }
        set driver [$item getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer [$driver getMaster]]} {
            set net [[input_of $driver] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Port or register that drives a D pin, through buffers and inverters only
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind item
        if {$kind eq "port"} { return [list port $item] }
        if {$kind ne "pin"} { return {none {}} }
        set driver [$item getInst]
        if {[string match SDFH* [[$driver getMaster] getName]]} { return [list register $driver] }
        if {![is_buffer [$driver getMaster]]} { return {logic {}} }
        set net [[input_of $driver] getNet]
    }
    return {none {}}
}

# Registers whose D pin a register's QN reaches through buffers and inverters
proc successors_of {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match SDFH* [[$load getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
            } elseif {[is_buffer [$load getMaster]]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } else {
                return {}
            }
        }
    }
    return $found
}

# --------------------------------------------------------------------------
# Registers by clock
# --------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_of $inst]
    if {![dict exists $chain_count $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', not a scan clock"
    }
    dict lappend registers $clock $inst
}

# First stages of synchronizers: fed straight from an asynchronous port or a
# register of the other clock, and feeding only the next register. Their
# second stage must follow them in the chain, and no chain may end on them.
set follower {}
dict for {clock members} $registers {
    foreach inst $members { dict set domain $inst $clock }
}
dict for {clock members} $registers {
    foreach inst $members {
        lassign [source_of [$inst findITerm D]] kind item
        set first [expr {($kind eq "port" && [regsub {\[.*} $item {}] in $asynchronous_ports) ||
                         ($kind eq "register" && [dict get $domain $item] ne $clock)}]
        if {!$first} continue

        # A capture register of held data feeds logic or several registers,
        # and is no synchronizer stage.
        set next [successors_of $inst]
        if {[llength $next] != 1 || [dict get $domain [lindex $next 0]] ne $clock} continue
        dict set follower $inst [lindex $next 0]
    }
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# Vertical strips, west to east, walked up and down in turn.
proc serpentine {members strip_width dbu} {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set strip [expr {int($x / ($strip_width * $dbu))}]
        set along [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set chains {}
dict for {clock members} $registers {
    set order {}
    set followers [dict values $follower]
    foreach inst [serpentine $members $strip_width $dbu] {
        if {$inst in $followers} continue
        lappend order $inst
        if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
    }

    set count [dict get $chain_count $clock]
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        if {$chain < $count - 1 && [dict exists $follower [lindex $order [expr {$end - 1}]]]} {
            incr end
        }
        dict lappend chains $clock [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_buffer {block master name in_net out_net location} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

proc port_location {block bterm} {
    set core [$block getCoreArea]
    set box  [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    return [list $x $y]
}

set report {}
dict for {clock lists} $chains {
    lassign [dict get $chain_ports $clock] in_name out_name
    set index 0
    foreach members $lists {
        set in_port  [$block findBTerm "${in_name}\[$index\]"]
        set out_port [$block findBTerm "${out_name}\[$index\]"]

        # Scan input through its own buffer
        set port_net [$in_port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "${in_name}\[$index\]"]
            $in_port connect $port_net
        }
        set previous [odb::dbNet_create $block "${in_name}_${index}_scan"]
        port_buffer $block $buffer_master "${in_name}_${index}_buffer" $port_net $previous \
            [port_location $block $in_port]

        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Scan output: drop the tie that the RTL left, then buffer the last QN
        set tied [$out_port getNet]
        $out_port disconnect
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            set loads 0
            foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {!$loads} {
                foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tied
            }
        }
        set out_net [odb::dbNet_create $block "${out_name}_${index}_scan"]
        $out_port connect $out_net
        port_buffer $block $buffer_master "${out_name}_${index}_buffer" $previous $out_net \
            [port_location $block $out_port]

        lappend report "$clock ${in_name}\[$index\] ${out_name}\[$index\] [llength $members] [lmap inst $members {$inst getName}]"
        utl::info FLW 910 "scan_stitch: $clock chain $index has [llength $members] flops"
        incr index
    }
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $report "\n"]
close $file
