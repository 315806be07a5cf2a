# ==========================================================================
# cts_tree.tcl: core_clk trunk, H-tree and tree builder setup
# ==========================================================================

# Runs as PRE_CTS_TCL. The trunk and H-tree buffers are placed here, the
# registers are moved onto the tap nets, and the tree builder is then given
# only the nets below the taps.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree is SLVT. With LVT buffers and gates the placed tree reached
# 349 ps at the slow corner, against 299 ps in SLVT. Hooks are sourced
# inside a procedure, so names the procedures share are global.
set ::rsj_clock_buffer BUFx12f_ASAP7_75t_SL
set ::rsj_tree_nets    {}
set gate_cell          ICGx4_ASAP7_75t_SL

# The platform's clock wire is 51 ohm/um; the tree is built for M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, $core_y0 + 0.5)}]

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

# A buffer takes its output net's name with _buf, since a Verilog netlist
# gives instances and nets one name space.
proc add_buffer {name x y input output} {
    set master [[ord::get_db] findMaster $::rsj_clock_buffer]
    set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buf]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::rsj_tree_nets $name
    return $net
}

# --------------------------------------------------------------------------
# Sinks of core_clk
# --------------------------------------------------------------------------

set clock_net [$block findNet core_clk]
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend registers $iterm
    }
}

# The register file clocks are taken off for the tree builder, which would
# otherwise give them a macro tree of their own. post_cts.tcl hangs them on
# the register tree.
set ::rsj_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {wclk rclk} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] eq "NULL"} continue
        lappend ::rsj_macro_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# Repeaters stand evenly on the line from the pin to the centre of the core,
# at most 95 um apart.
set trunk_length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set segments     [expr {int(ceil($trunk_length / 95.0))}]

set input $clock_net
for {set index 0} {$index < $segments} {incr index} {
    set fraction [expr {double($index) / $segments}]
    set x [expr {$pin_x + $fraction * ($centre_x - $pin_x)}]
    set y [expr {$pin_y + $fraction * ($centre_y - $pin_y)}]
    set output [add_net clk_trunk_$index]
    add_buffer clk_trunk_$index $x $y $input $output
    set input $output
}

set trunk_net  $input
set centre_net [add_net clk_h_centre]
add_buffer clk_h_centre $centre_x $centre_y $trunk_net $centre_net

# --------------------------------------------------------------------------
# H-tree
# --------------------------------------------------------------------------

# The core is halved east to west, then north to south, which leaves four
# taps in the middle of the quadrants. A node is its centre, its size, its
# net and the net that feeds it, with the same for its parent.
set nodes [list [list $centre_x $centre_y [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    $centre_net $input $pin_x $pin_y $clock_net]]
set level 0
foreach direction {x y} {
    incr level
    set children {}
    foreach node $nodes {
        lassign $node x y width height net
        foreach side {-1 1} {
            if {$direction eq "x"} {
                set child [list [expr {$x + $side * $width / 4.0}] $y [expr {$width / 2.0}] $height]
            } else {
                set child [list $x [expr {$y + $side * $height / 4.0}] $width [expr {$height / 2.0}]]
            }
            set name clk_h${level}_[llength $children]
            set output [add_net $name]
            add_buffer $name {*}[lrange $child 0 1] $net $output
            lappend children [list {*}$child $output $net $x $y [lindex $node 5]]
        }
    }
    set nodes $children
}

# --------------------------------------------------------------------------
# Registers onto the taps
# --------------------------------------------------------------------------

proc nearest_node {x y nodes} {
    set best {}
    set best_distance 1e18
    foreach node $nodes {
        lassign $node node_x node_y
        set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $node
        }
    }
    return $best
}

foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set node [nearest_node [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $nodes]
    $iterm disconnect
    $iterm connect [lindex $node 4]
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# A gated register sees the gate and a sub-tree of its own below the gate,
# so the gates of a quadrant are fed one level above its tap: by buffers
# beside the quadrant's H-tree parent, on the net that feeds that parent.
# The tree builder moves each gate to the centre of its registers, so a
# gate belongs to the quadrant of that centre. One feed buffer drove up to
# 19 gates in the first tree (97 fF, 56 ps of slew), which made its gates
# 45 ps slow, so a feed takes at most six gates. ICGx1 is upsized, since it
# drives the root wire of its sub-tree slowly.
set gates_per_feed 6

proc sink_centre {net} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + [$box xMin] / double($dbu)}]
        set y [expr {$y + [$box yMin] / double($dbu)}]
        incr count
    }
    return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

# Two kinds of gate are fed otherwise. In R08 the gates of lane 1 stood
# astride the core's centre line and were fed from the east parent, 71 to
# 105 um away, so that lane came out 33 ps late, which the balance below
# cannot undo. Gates within an eighth of the core's width of the centre
# line are therefore fed from buffers at the centre, on the centre net.
# The skid gates clock the registers that capture the input ports. Those
# ports' hold budget counts from the mean clock arrival, and R08 gave their
# paths 4,991 hold buffers, so the skid gates are fed one level up, from the
# trunk at the centre, and post_cts.tcl leaves them unbalanced.
set centre_band [expr {($core_x1 - $core_x0) / 8.0}]
set ::rsj_early_gates {}
set gate_groups {}
foreach inst $gates {
    lassign [sink_centre [[$inst findITerm GCLK] getNet]] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    if {[string match *gen_skid* [$inst getName]]} {
        lappend ::rsj_early_gates [$inst getName]
        set key [list skid_$side $centre_x $centre_y $trunk_net]
    } elseif {abs($x - $centre_x) < $centre_band} {
        set key [list centre_$side $centre_x $centre_y $centre_net]
    } else {
        set node [nearest_node $x $y $nodes]
        lassign $node node_x node_y width height net input parent_x parent_y parent_input
        set key [list [$net getName] $parent_x $parent_y $parent_input]
    }
    dict lappend gate_groups $key [list $x $inst]
}

set feed_count 0
dict for {key items} $gate_groups {
    lassign $key group feed_x feed_y feed_input
    set members [lmap item [lsort -real -index 0 $items] { lindex $item 1 }]
    set feeds [expr {int(ceil([llength $members] / double($gates_per_feed)))}]
    for {set feed_index 0} {$feed_index < $feeds} {incr feed_index} {
        set name clk_gate_$feed_count
        set feed [add_net $name]
        add_buffer $name $feed_x $feed_y $feed_input $feed
        incr feed_count
        set first [expr {$feed_index * [llength $members] / $feeds}]
        set last  [expr {($feed_index + 1) * [llength $members] / $feeds - 1}]
        foreach inst [lrange $members $first $last] {
            $inst swapMaster [[ord::get_db] findMaster $gate_cell]
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $feed
        }
        puts "cts_tree: $name feeds [expr {$last - $first + 1}] gates of group $group"
    }
}

# --------------------------------------------------------------------------
# Wide wires
# --------------------------------------------------------------------------

# Trunk, H-tree and gate feeds keep the minimum width at twice the
# spacing, which keeps neighbours off them. The kit allows only the widths
# of each layer's width table (M4 and M5: 0.024, 0.12, ...; M6 and M7:
# 0.032, 0.16, ...). At twice the minimum width (R07) every such wire broke
# the table, and detailed routing kept 137 markers on these nets alone.
# Note that the placement estimate credits a rule given as a width multiple
# with less resistance but ignores widths given per layer, so R07's tree
# read 25 ps faster than its wires could be.
create_ndr -name clock_trunk -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} -spacing {*2}
foreach name $::rsj_tree_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# --------------------------------------------------------------------------
# Tree builder arguments
# --------------------------------------------------------------------------

# cts.tcl reads CTS_ARGS after this hook. Only nets in the list get a tree:
# the taps, every gated net and fabric_clk. The tree builder splits the
# names at spaces, so they are passed as one plain string.
set ::rsj_tap_nets {}
foreach node $nodes { lappend ::rsj_tap_nets [[lindex $node 4] getName] }
set clock_nets $::rsj_tap_nets
foreach inst $gates {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
# The roots of the core_clk trees, for post_cts.tcl
set ::rsj_tree_roots $clock_nets
lappend clock_nets fabric_clk

set ::env(CTS_ARGS) [list \
    -clk_nets        [join $clock_nets " "] \
    -buf_list        $::rsj_clock_buffer \
    -root_buf        $::rsj_clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets]

puts "cts_tree: [expr {$segments + 1}] trunk buffers, [llength $nodes] taps, [llength $registers] registers, [llength $gates] gates on $feed_count feeds, [llength $::rsj_macro_clock_pins] macro clock pins"
