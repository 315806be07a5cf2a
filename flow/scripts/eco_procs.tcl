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

    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} { incr instances }
    }
    puts [format "eco %-6s setup SS %7.1f ps (TNS %8.1f)  hold FF %6.1f ps  slew pins %4d  cap pins %3d  instances %d" \
        $label $setup $setup_tns $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $instances]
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
# Returns the swapped instances.
proc eco_skid_delay {clock lead_ps} {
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
                error [format "eco: %s leads the mean by %.1f ps with every step taken" $skid $lead]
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

proc eco_pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { error "eco: no arrival at [get_full_name $pin]" }
    return [sta::time_sta_ui [$path arrival]]
}

# --------------------------------------------------------------------------
# Hold buffers that the routed layout no longer needs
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

# The hold buffers of the flow (repair_timing names them hold*) were placed
# against the estimated wires of global routing; on the extracted layout
# many stand on paths with tens of ps of hold slack to spare. A buffer is
# removed when the hold slack through its output, less its own delay, stays
# at least keep_ps, taking the buffers with the most slack first and reading
# the slack again after each removal, so that a chain loses no more than it
# can spare. The merged net has no parasitics in this session until it is
# routed, so the session reads its loads early, which errs towards hold
# misses; hold repair later in the stage mends what it then reads.
# Returns the nets that the removals merged.
proc eco_recover_hold_buffers {candidate_ps keep_ps} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd min
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set slack [get_property [get_pins $name/Y] slack_min]
        if {$slack > $candidate_ps} { lappend candidates [list $name $slack] }
    }
    set removed {}
    set names {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        set cells [get_cells $name]
        # remove_buffers with an empty argument would remove every buffer
        if {[llength $cells] != 1} { error "eco: hold buffer $name not found" }
        set slack [get_property [get_pins $name/Y] slack_min]
        set output [eco_min_arrival [get_pins $name/Y]]
        set input  [eco_min_arrival [get_pins $name/A]]
        if {$output eq "" || $input eq ""} continue
        if {$slack - ($output - $input) < $keep_ps} continue
        set inst [$block findInst $name]
        foreach term {A Y} { lappend names [[[$inst findITerm $term] getNet] getName] }
        remove_buffers $cells
        lappend removed $name
    }
    puts [format "eco: %d of %d hold buffers with over %s ps of hold slack removed" \
        [llength $removed] [llength $candidates] $candidate_ps]
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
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
