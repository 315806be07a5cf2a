# ==========================================================================
# check_clock_tree.tcl: insertion delay, skew and clock slew of rsj
# ==========================================================================

# Run from the repository root:
#   openroad -no_splash -exit scripts/check_clock_tree.tcl
# RSJ_ODB and RSJ_SPEF name the layout (default: the routed base variant).
# RSJ_SPEF = placement estimates the wires instead, for a tree before routing.
# Without RSJ_CORNER the script runs itself once for each corner and mode,
# each in a session of its own, the six side by side with one thread each
# (about 2 GB each), and exits with 1 if any of them fails or does not
# finish. Arrivals are the late ones, from the clock port to every
# register and macro clock pin. Skew is the spread of those arrivals.

set limits {
    insertion_ps   350
    skew_ps        80
    slew_typ_ps    60
}
# RSJ_CLOCK_LIMITS can tighten a limit (for example "skew_ps 20"), never loosen it.
if {[info exists ::env(RSJ_CLOCK_LIMITS)]} {
    dict for {name value} $::env(RSJ_CLOCK_LIMITS) {
        if {![dict exists $limits $name] || $value > [dict get $limits $name]} {
            error "check_clock_tree: $name $value is no tighter limit"
        }
        dict set limits $name $value
    }
}

set results build/flow/results/asap7/rsj/base
set odb_file  [expr {[info exists ::env(RSJ_ODB)]  ? $::env(RSJ_ODB)  : "$results/6_final.odb"}]
set spef_file [expr {[info exists ::env(RSJ_SPEF)] ? $::env(RSJ_SPEF) : "$results/6_final.spef"}]

set corners {slow SS fast FF typical TT}
set modes   {func shift}
set clocks  {core_clk fabric_clk}

# --------------------------------------------------------------------------
# All corners and modes
# --------------------------------------------------------------------------

if {![info exists ::env(RSJ_CORNER)]} {
    # Each session's output is collected as it comes, so that none waits on
    # a full pipe; closing a session's pipe raises an error if it exited
    # with a status other than 0.
    proc collect {key channel} {
        append ::outputs($key) [read $channel]
        if {![eof $channel]} return
        fconfigure $channel -blocking 1
        set ::statuses($key) [catch {close $channel}]
        incr ::running -1
    }
    set ::running 0
    foreach corner [dict keys $corners] {
        foreach mode $modes {
            set key "$corner $mode"
            set ::env(RSJ_CORNER) $corner
            set ::env(RSJ_MODE)   $mode
            set channel [open |[list [info nameofexecutable] -no_splash -exit -threads 1 [info script] 2>@1] r]
            fconfigure $channel -blocking 0
            set ::outputs($key) ""
            fileevent $channel readable [list collect $key $channel]
            incr ::running
        }
    }
    unset ::env(RSJ_CORNER) ::env(RSJ_MODE)
    while {$::running > 0} { vwait ::running }

    set failed 0
    puts [format "%-8s %-6s %-11s %8s %8s %8s %8s  %s" corner mode clock pins "ins/ps" "skew/ps" "slew/ps" verdict]
    foreach corner [dict keys $corners] {
        foreach mode $modes {
            set key "$corner $mode"
            set lines [lsearch -all -inline -regexp [split $::outputs($key) \n] {^clock_tree }]
            if {[llength $lines] != [llength $clocks]} {
                puts "$corner $mode: the session ended without a result"
                puts [join [lrange [split $::outputs($key) \n] end-15 end] \n]
                set failed 1
                continue
            }
            foreach line $lines {
                lassign $line tag clock pins insertion skew slew verdict
                puts [format "%-8s %-6s %-11s %8d %8.1f %8.1f %8s  %s" $corner $mode $clock $pins $insertion $skew $slew $verdict]
                if {$verdict ne "pass"} { set failed 1 }
            }
            if {$::statuses($key)} { set failed 1 }
        }
    }
    puts [expr {$failed ? "check_clock_tree: FAIL" : "check_clock_tree: PASS"}]
    exit $failed
}

# --------------------------------------------------------------------------
# One corner and mode
# --------------------------------------------------------------------------

set corner $::env(RSJ_CORNER)
set mode   $::env(RSJ_MODE)
set tag    [dict get $corners $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [glob -nocomplain -directory $lib_dir "asap7sc7p5t_*_${tag}_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file] && ![string match *ccs* $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

if {![file exists $odb_file]} { error "check_clock_tree: $odb_file does not exist" }
read_db $odb_file
if {$spef_file eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {[file exists $spef_file]} {
    read_spef $spef_file
} else {
    error "check_clock_tree: $spef_file does not exist"
}

set ::clock_tree_built 1
read_sdc constraints/rsj_${mode}.sdc
set_propagated_clock [all_clocks]

# Register clock pins, and the clock pins of the register files
set sinks [sta::all_registers -clock_pins]
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $inst] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} { lappend sinks $pin }
    }
}

# Late arrival of the rising edge, by clock. Arrivals exist only after a
# timing update.
sta::worst_slack_cmd max
set arrivals {}
set slews {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} continue
    if {![regexp {\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} continue
    dict lappend arrivals $clock [sta::time_sta_ui [$path arrival]]
    dict lappend slews $clock [get_property $pin slew_max]
}

set failed 0
foreach clock $clocks {
    if {![dict exists $arrivals $clock]} {
        puts "clock_tree $clock 0 0 0 - no-sinks"
        set failed 1
        continue
    }
    set times [dict get $arrivals $clock]
    set insertion [tcl::mathfunc::max {*}$times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
    set slew [tcl::mathfunc::max {*}[dict get $slews $clock]]
    set verdict pass
    if {$insertion >= [dict get $limits insertion_ps]} { set verdict insertion }
    if {$skew >= [dict get $limits skew_ps]} { set verdict skew }
    set slew_text -
    if {$corner eq "typical"} {
        set slew_text [format %.1f $slew]
        if {$slew > [dict get $limits slew_typ_ps]} { set verdict slew }
    }
    puts "clock_tree $clock [llength $times] $insertion $skew $slew_text $verdict"
    if {$verdict ne "pass"} { set failed 1 }
}
exit $failed
