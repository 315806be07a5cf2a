# ==========================================================================
# rcx_wires.tcl: the routed wires before and after extract_parasitics
# ==========================================================================

# Study script of record R14, section 4.3; not part of the flow. Reads R09's
# routed database (the build cache's base/5_route.odb), sums the length and
# the entry count of every net's wire and a signature of their first
# entries, runs OpenRCX as the flow's final report does, and sums them again.
read_db /var/cache/rsj/build/flow/results/asap7/rsj/base/5_route.odb
proc wire_stats {} {
    set block [ord::get_db_block]
    set n 0; set len 0; set cnt 0; set sig 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr n
        set len [expr {$len + [$wire length]}]
        set c [$wire count]
        incr cnt $c
        if {$c > 2} { set sig [expr {($sig * 31 + [$wire getData 1] + [$wire getOpcode 2]) % 1000000007}] }
    }
    return "$n wires, length $len, entries $cnt, signature $sig"
}
puts "before: [wire_stats]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "after: [wire_stats]"
