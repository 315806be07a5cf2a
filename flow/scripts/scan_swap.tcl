# ==========================================================================
# scan_swap.tcl: plain flops to SDFHx1 scan flops
# ==========================================================================

# Synthesis maps every register to DFFHQN (QN only, DFFHQx4 is not used).
# Each becomes an SDFHx1 of the same threshold flavour, which has QN too,
# so the function is unchanged. SE joins scan_en. SI is tied to the flop's
# own QN until the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Same name, same place, new master
    set register [$inst getName]
    set placed   [$inst isPlaced]
    set origin   [$inst getLocation]
    set orient   [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $register]
    if {$placed} {
        $scan setOrient $orient
        $scan setLocation {*}$origin
        $scan setPlacementStatus PLACED
    }

    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]] &&
        ![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        utl::warn FLW 901 "scan_swap: [$inst getName] ([[$inst getMaster] getName]) stays without scan"
        incr plain
    }
}
if {$plain} {
    error "scan_swap: $plain registers have no scan twin"
}
utl::info FLW 900 "scan_swap: $swapped flops replaced by SDFHx1"
