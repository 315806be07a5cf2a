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
