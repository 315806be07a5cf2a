# ==========================================================================
# eco_procs.tcl: figures, net bookkeeping and routing of the ECO
# ==========================================================================

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# Functional-mode slack as sign-off reads it: setup at slow, hold at fast.
# The fanout count is left out because it crashes this OpenSTA.
proc eco_figures {label} {
    set scan_controls [get_ports {scan_en scan_mode}]
    set_case_analysis 0 $scan_controls
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
    unset_case_analysis $scan_controls
    # Hold with scan free: the functional and the shift paths together
    set hold_all [sta::time_sta_ui [sta::worst_slack_scene fast min]]

    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} { incr instances }
    }
    puts [format "eco %-6s setup SS %7.1f ps (TNS %8.1f)  hold FF %6.1f ps (scan free %6.1f)  slew pins %4d  cap pins %3d  instances %d" \
        $label $setup $setup_tns $hold $hold_all [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $instances]
}

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# Master, location, orientation and connections of every instance
proc eco_signatures {block} {
    set signatures {}
    foreach inst [$block getInsts] {
        set terms {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend terms [[$iterm getMTerm] getName] [$net getName] }
        }
        dict set signatures [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $terms]
    }
    return $signatures
}

# Pin shapes of a term, for comparing two masters
proc eco_pin_shapes {master term} {
    set shapes {}
    foreach mpin [[$master findMTerm $term] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $shapes
}

# Signal nets whose pins changed: every net of a new, removed or moved
# instance, and of a resized one whose pin shapes differ (a threshold
# voltage swap keeps them), and both nets of a reconnected pin
proc eco_changed_nets {block before} {
    set db    [ord::get_db]
    set now   [eco_signatures $block]
    set names {}
    dict for {name signature} $now {
        if {![dict exists $before $name]} {
            foreach {term net} [lindex $signature 3] { dict set names $net 1 }
            continue
        }
        set old [dict get $before $name]
        if {$old eq $signature} continue
        lassign $old old_master old_location old_orient old_terms
        lassign $signature new_master new_location new_orient new_terms
        set moved [expr {$old_location ne $new_location || $old_orient ne $new_orient}]
        foreach term [lsort -unique [concat [dict keys $old_terms] [dict keys $new_terms]]] {
            set old_net [expr {[dict exists $old_terms $term] ? [dict get $old_terms $term] : ""}]
            set new_net [expr {[dict exists $new_terms $term] ? [dict get $new_terms $term] : ""}]
            set changed [expr {$moved || $old_net ne $new_net}]
            if {!$changed && $old_master ne $new_master} {
                set changed [expr {[eco_pin_shapes [$db findMaster $old_master] $term] ne \
                    [eco_pin_shapes [$db findMaster $new_master] $term]}]
            }
            if {!$changed} continue
            foreach net [list $old_net $new_net] {
                if {$net ne ""} { dict set names $net 1 }
            }
        }
    }
    dict for {name old} $before {
        if {[dict exists $now $name]} continue
        foreach {term net} [lindex $old 3] { dict set names $net 1 }
    }

    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

proc eco_destroy_wires {block nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}

# Nets of the pins that a DRT-1231 message names (instance/pin or net)
proc eco_access_nets {block log} {
    set nets {}
    foreach line [split $log "\n"] {
        if {![string match "*DRT-1231*" $line]} continue
        foreach token [regexp -all -inline {[^\s(),'"]+} $line] {
            set token [string trimright $token .:]
            set net NULL
            set slash [string last / $token]
            if {$slash > 0} {
                set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
                    if {$iterm ne "NULL"} { set net [$iterm getNet] }
                }
            }
            if {$net eq "NULL"} { set net [$block findNet $token] }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} { lappend nets $net }
        }
    }
    return $nets
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

# The router can stop with DRT-1231 (a pin without access point) on a net
# that the ECO did not touch. That net's wires are destroyed as well, and
# the routing is run again, at most three times.
proc eco_detailed_route {block iterations} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                -droute_end_iter $iterations -verbose 1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        if {![string match "*DRT-1231*" $message] && ![string match "*DRT-1231*" $log]} {
            error $message
        }
        if {$attempt >= 3} {
            error "eco: pins without access point remain after $attempt routing attempts"
        }
        set nets [eco_access_nets $block $log]
        if {![llength $nets]} {
            error "eco: DRT-1231 names no net of the design"
        }
        eco_destroy_wires $block $nets
        puts "eco: DRT-1231 on [llength $nets] nets ([join [lmap net $nets {$net getName}] {, }]), routing again"
    }

    set markers [drt::detailed_route_num_drvs]
    puts "eco: detailed route ends with $markers markers"
    if {$markers > 0} {
        error "eco: detailed route left $markers markers"
    }
}

# --------------------------------------------------------------------------
# Clock arrival of the skid registers
# --------------------------------------------------------------------------

# Late arrival at the slow corner of every register clock pin of a clock,
# as name-arrival pairs. Arrivals exist only after a timing update.
proc eco_register_arrivals {clock} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} continue
        if {![regexp {\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> name] || $name ne $clock} continue
        lappend arrivals [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
    }
    return $arrivals
}

proc eco_clock_figures {label clock} {
    set times [dict values [eco_register_arrivals $clock]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "eco %-6s %s at SS: %d registers, mean %.1f ps, earliest %.1f, latest %.1f" \
        $label $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    return $mean
}

# The skid registers capture the input ports, whose budgets count from the
# mean arrival. Their gates are fed from the trunk so that those paths need
# few hold buffers, but a gate that stands next to the feed comes out too
# early. Each skid whose earliest register leads the mean by more than
# lead_ps at SS is made later by threshold voltage: its gate, then the first
# buffer after the gate, from SLVT to LVT, then both to RVT, one step a
# round until the lead is met. A swap keeps the cell's footprint and pins,
# so the extracted parasitics stay valid and no wire is rerouted. (A delay
# cell ahead of the gate was tried first: its new nets have no parasitics,
# so the session lost the feed's wire delay, read the skid clocks 20 ps
# early, and hold repair added buffers for paths that were not failing.)
# With strict 0, a skid that still leads with every step taken is
# reported and left so, instead of stopping the pass. Returns the swapped
# instances.
proc eco_skid_delay {clock lead_ps {strict 1}} {
    set arrivals [eco_register_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    # Each skid's gate and the buffers that its gated clock drives
    set stages {}
    foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set name [string map {\\ {}} [get_full_name $inst]]
        if {![regexp {^(.*\.gen_skid\[\d+\])\.u_gate\.u_icg$} $name -> skid]} continue
        set buffers {}
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ne "output"} continue
            foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $load direction] ne "input"} continue
                set load_inst [$load instance]
                if {[string match BUF* [get_property $load_inst ref_name]]} { lappend buffers $load_inst }
            }
        }
        dict set stages $skid [list [list $inst] $buffers]
    }
    set steps {{0 L} {1 L} {0 R} {1 R}}
    set swapped {}
    set done {}
    while {1} {
        set earliest {}
        dict for {pin time} $arrivals {
            if {![regexp {^(.*\.gen_skid\[\d+\])\.} [string map {\\ {}} $pin] -> skid]} continue
            if {![dict exists $earliest $skid] || $time < [dict get $earliest $skid]} {
                dict set earliest $skid $time
            }
        }
        if {[lsort [dict keys $earliest]] ne [lsort [dict keys $stages]]} {
            error "eco: skid registers in [dict keys $earliest], skid gates in [dict keys $stages]"
        }
        set changed 0
        dict for {skid time} $earliest {
            set lead [expr {$mean - $time}]
            if {$lead <= $lead_ps} continue
            set step [expr {[dict exists $done $skid] ? [dict get $done $skid] : 0}]
            if {$step >= [llength $steps]} {
                set message [format "eco: %s leads the mean by %.1f ps with every step taken" $skid $lead]
                if {$strict} { error $message }
                puts $message
                continue
            }
            lassign [lindex $steps $step] stage vt
            foreach inst [lindex [dict get $stages $skid] $stage] {
                set old [get_property $inst ref_name]
                set new [regsub {_(SL|L|R)$} $old _$vt]
                if {$new ne $old} {
                    replace_cell $inst $new
                    dict set swapped [get_full_name $inst] $new
                }
            }
            puts [format "eco: %s leads the mean (%.1f ps) by %.1f ps at SS: %s to %s" \
                $skid $mean $lead [expr {$stage ? "its first buffers" : "its gate"}] $vt]
            dict set done $skid [expr {$step + 1}]
            set changed 1
        }
        if {!$changed} break
        set arrivals [eco_register_arrivals $clock]
    }
    return [dict keys $swapped]
}

# --------------------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------------------

# Earliest arrival at a pin, in ps, or "" where nothing arrives
proc eco_min_arrival {pin} {
    set best ""
    foreach rf {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf min]
        if {$path eq "NULL" || $path eq ""} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$best eq "" || $time < $best} { set best $time }
    }
    return $best
}

# The hold buffers of the tree stage (repair_timing names them hold*) were
# placed against the estimated wires of that stage and before the threshold
# voltage swaps of the recovery; many then stand on paths with slack to
# spare. A buffer is spare where the hold slack through its output, less
# its own delay, keeps at least keep_ps on the parasitics in use. Two spare
# buffers never touch (one driving the other), since the delay of each
# counts in the slack read for the other; buffers apart on one path can
# both be taken, and the hold repair that follows mends what that costs.
# Returns the names of the spare buffers, those with the most slack first.
proc eco_spare_hold_buffers {keep_ps} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd min
    set candidates {}
    set total 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
        incr total
        set slack  [get_property [get_pins $name/Y] slack_min]
        set output [eco_min_arrival [get_pins $name/Y]]
        set input  [eco_min_arrival [get_pins $name/A]]
        if {$output eq "" || $input eq ""} continue
        set left [expr {$slack - ($output - $input)}]
        if {$left >= $keep_ps} { lappend candidates [list $inst $left] }
    }
    set spare {}
    set taken {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $candidate 0]
        set touching 0
        foreach term {A Y} {
            foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
                if {[dict exists $taken [[$iterm getInst] getName]]} { set touching 1 }
            }
        }
        if {$touching} continue
        dict set taken [$inst getName] 1
        lappend spare [$inst getName]
    }
    puts [format "eco: %d of %d hold buffers spare (%d keep %.1f ps without their delay, %d of them touch a spare one)" \
        [llength $spare] $total [llength $candidates] $keep_ps [expr {[llength $candidates] - [llength $spare]}]]
    return $spare
}

# Removes the named buffers. The resizer's estimate source must be set
# first, so that the merged nets are estimated. Returns the nets that the
# removals merged.
proc eco_remove_hold_buffers {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set cells [get_cells $name]
        # remove_buffers with an empty argument would remove every buffer
        if {[llength $cells] != 1} { error "eco: hold buffer $name not found" }
        set inst [$block findInst $name]
        foreach term {A Y} { lappend nets [[[$inst findITerm $term] getNet] getName] }
        remove_buffers $cells
    }
    puts "eco: [llength $names] hold buffers removed"
    set merged {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend merged $net }
    }
    return $merged
}

# Every remaining hold buffer of the tree stage to the given master, which
# must be a buffer with the same pins (A and Y). Returns their names.
proc eco_swap_hold_buffers {master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set swapped {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
        $inst swapMaster $master
        lappend swapped $name
    }
    puts "eco: [llength $swapped] remaining hold buffers swapped to $master_name"
    return $swapped
}

# Reconnects one pin of each net, so that a running incremental global
# route takes the nets as changed
proc eco_touch_nets {nets} {
    foreach net $nets {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
    }
}

# The kit's Liberty limit on every pin's slew (320 ps) less the slew
# margin of the pass (10%), in ps
set ::eco_slew_limit_ps 288.0

# --------------------------------------------------------------------------
# Threshold voltage of leaf clock buffers and registers
# --------------------------------------------------------------------------

# Leaf clock buffers: buffers of a clock net that drive register or macro
# clock pins. Their internal power is most of the clock tree's (R13: 11.7
# of 16.9 mW in the SLVT leaves, own virus activity), and an LVT leaf
# draws about a fifth less. A swap keeps the footprint and the pins, so
# the extraction stays valid and no wire is rerouted. Returns the swapped
# instances.
proc eco_clock_leaf_vt {from to} {
    set swapped {}
    foreach inst [get_cells -filter "ref_name =~ BUF*_ASAP7_75t_$from"] {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set sinks 0
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
            set ref [get_property [$load instance] ref_name]
            set pin [get_property $load lib_pin_name]
            if {([string match SDF* $ref] && $pin eq "CLK") || ([string match fakeregfile* $ref] && [string match *clk* $pin])} {
                incr sinks
            }
        }
        if {!$sinks} continue
        set old [get_property $inst ref_name]
        set new [regsub "_$from\$" $old "_$to"]
        replace_cell $inst $new
        lappend swapped [get_full_name $inst]
    }
    return $swapped
}

# Registers from LVT to RVT where setup allows it. At SS an RVT SDFHx1 is
# 21 ps slower from clock to output and needs 11 ps more setup than the LVT
# one, and at FF 7 ps slower from clock to output, which adds that much hold
# slack to every path that it launches; it draws about a twentieth less
# (R13: 1.1 mW of 26.6 for all registers, own virus activity). A register is
# swapped where the setup slack in the functional mode at its outputs and at
# its data input both exceed the sum of the two penalties and the margin, so
# that a path keeps the margin even where both its registers are swapped.
# Registers on no timed path keep LVT. Returns the swapped instances.
proc eco_register_vt {margin_ps} {
    set penalty_ps 32.0
    set scan_controls [get_ports {scan_en scan_mode}]
    set_case_analysis 0 $scan_controls
    sta::worst_slack_cmd max
    set candidates {}
    foreach inst [get_cells -filter "ref_name == SDFHx1_ASAP7_75t_L"] {
        set name [get_full_name $inst]
        set worst ""
        foreach pin_name {QN D} {
            set pin [get_pins -quiet $name/$pin_name]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq "" || $worst < $penalty_ps + $margin_ps} continue
        lappend candidates $inst
    }
    foreach inst $candidates {
        replace_cell $inst SDFHx1_ASAP7_75t_R
    }
    unset_case_analysis $scan_controls

    # An RVT register drives its output net more weakly. The resizer may not
    # resize scan registers (DONT_USE_CELLS bars SDF*), so where a pin of
    # that net comes within the slew margin of the limit, the register goes
    # back to LVT. (A first trial left 6 pins over the 320 ps limit at SS.)
    set kept {}
    set reverted 0
    foreach inst $candidates {
        if {[eco_net_slew [get_pins -of_objects $inst -filter "lib_pin_name == QN"]] > $::eco_slew_limit_ps} {
            replace_cell $inst SDFHx1_ASAP7_75t_L
            incr reverted
        } else {
            lappend kept $inst
        }
    }
    puts "eco: $reverted registers kept in LVT for the slew of their output net"
    return [lmap inst $kept {get_full_name $inst}]
}

# The worst slew at a driver pin and at every pin of its net, in ps
proc eco_net_slew {driver} {
    set worst [get_property $driver slew_max]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# --------------------------------------------------------------------------
# Smaller logic cells on paths with setup slack
# --------------------------------------------------------------------------

# The platform bars every *xp* cell, the small drive strengths of the
# NAND, NOR, AOI, OAI and XOR families among them. A cell of the families
# below is swapped to its smaller twin (same function, pins and Vt) where
# the setup slack in the functional mode through its output exceeds
# margin_ps; the repairs that follow mend slew and setup where the weaker
# drive costs more than that. Returns the swapped instances.
proc eco_downsize {margin_ps} {
    set original {}
    set smaller {
        NAND2x1 NAND2xp5  NOR2x1 NOR2xp33   AOI21x1 AOI21xp5  OAI21x1 OAI21xp5
        NAND3x1 NAND3xp33 NOR3x1 NOR3xp33   AOI22x1 AOI22xp5  OAI22x1 OAI22xp5
        AOI211x1 AOI211xp5 XNOR2x2 XNOR2xp5 XOR2x2 XOR2xp5
    }
    foreach vt {R L SL} {
        foreach {from to} $smaller { unset_dont_use ${to}_ASAP7_75t_$vt }
    }
    set scan_controls [get_ports {scan_en scan_mode}]
    set_case_analysis 0 $scan_controls
    sta::worst_slack_cmd max
    set candidates {}
    foreach inst [get_cells -filter "ref_name =~ *x*_ASAP7_75t_*"] {
        set ref [get_property $inst ref_name]
        if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $ref -> family vt]} continue
        if {![dict exists $smaller $family]} continue
        set worst ""
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq "" || $worst < $margin_ps} continue
        lappend candidates [list $inst "[dict get $smaller $family]_ASAP7_75t_$vt"]
    }
    foreach candidate $candidates {
        lassign $candidate inst smaller
        dict set original [get_full_name $inst] [get_property $inst ref_name]
        replace_cell $inst $smaller
    }
    # A swap goes back where the output's slack fell under the margin or a
    # pin of its net came within the slew margin of the limit, for a few
    # rounds, since one swap back moves its neighbours.
    set kept $candidates
    for {set round 1} {$round <= 3} {incr round} {
        set next {}
        set reverted 0
        foreach candidate $kept {
            set inst [lindex $candidate 0]
            set output [get_pins -of_objects $inst -filter "direction == output"]
            set slack [get_property $output slack_max]
            if {($slack ne "INF" && $slack < $margin_ps) || [eco_net_slew $output] > $::eco_slew_limit_ps} {
                replace_cell $inst [dict get $original [get_full_name $inst]]
                incr reverted
            } else {
                lappend next $candidate
            }
        }
        set kept $next
        puts "eco: downsizing round $round: $reverted swaps undone, [llength $kept] kept"
        if {!$reverted} break
    }
    unset_case_analysis $scan_controls
    return [lmap candidate $kept {get_full_name [lindex $candidate 0]}]
}
