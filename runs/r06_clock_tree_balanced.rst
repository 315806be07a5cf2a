..
   ==========================================================================
   r06_clock_tree_balanced.rst: clock tree with scan reorder and balance
   ==========================================================================

=============================================
R06 Clock Tree with Scan Reorder and Route
=============================================

1 Purpose
=========

The second clock tree on the placed database of R04, built to remove the
causes that R05 showed: 17,857 hold buffers and a slow-corner skew of
80.9 ps against the limit of 80 ps.

2 Diagnosis of R05
==================

The latencies of R05 were read at both corners with sign-off's own mean
arrival procedure, grouped by clock branch, and the hold buffers were
counted by the pin that each one drives. Three causes stood out.

- Scan links. 9,323 of the first-level hold buffers drove an SI pin. The
  chains were stitched by location before the tree existed, so neighbouring
  scan flops sat on different branches, for example a tag-table register
  at 153 ps and a joiner register behind a gate at 212 ps (FF).
- Gate feeds. One feed buffer drove 19 clock gates (97 fF, 56 ps of slew),
  and its gates took 43 ps instead of about 28 ps. Gated branches arrived
  up to 60 ps after the free registers of the taps.
- Margin. Placement's hold margin of 15 ps was kept after the tree, so
  short scan links between registers on one leaf were buffered too.

.. code-block:: text

   [INFO RSZ-0046] Found 13877 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17857 hold buffers.
   first-level loads of hold buffers: SI 9,323, hold buffer 4,404, D 2,930

3 Fix
=====

Commits 6b1b42f and dc2d42c change only the clock-tree stage:
``scan_reorder.tcl`` reorders each chain by leaf clock net after the tree is
built (members, lengths and ports kept, synchronizer stages kept together),
a gate feed takes at most six gates, early branches get balance buffers at
their root from measured slow-corner means, and the hold margin after the
tree is 5 ps. Clock-tree instances take their net's name with ``_buf``,
because the netlist of R05 gave 33 instances the name of a net.

.. code-block:: text

   cts_tree: 3 trunk buffers, 4 taps, 7436 registers, 45 gates on 9 feeds, 16 macro clock pins
   scan_reorder: 18 chains, 18580 registers, 16993 scan inputs moved, 1702 links across clock leaves
   post_cts: target 241.3 ps from 11056 gated registers, 24 balance buffers
   [INFO RSZ-0046] Found 4121 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5637 hold buffers.

4 Results
=========

Slack is read in ``func``, one corner a session, with placement parasitics
(``make records-cts``). The following table compares the two trees.

==============================  ==================  ==================
Figure                          R05                 R06
==============================  ==================  ==================
Setup WNS / TNS at SS           -11.7 / -205.6 ps   +2.0 / 0.0 ps
Hold WNS / TNS at FF            -21.7 / -1670 ps    +4.4 / 0.0 ps
Hold buffers                    17,857              5,637
Cells / cell area               118,988 / 15,419    106,786 / 14,531
``core_clk`` insertion at SS    314.2 ps            311.6 ps
``core_clk`` skew SS / FF / TT  80.9 / 62.5 / 67.7  64.3 / 46.9 / 52.7
Clock pin slew at TT            33.7 ps             33.7 ps
==============================  ==================  ==================

``scripts/check_clock_tree.tcl`` passes at every corner and mode on the
R06 tree (placement parasitics). Its lines at the slow corner:

.. code-block:: text

   corner   mode   clock           pins   ins/ps  skew/ps  slew/ps  verdict
   slow     func   core_clk       18516    311.6     64.3        -  pass
   slow     shift  core_clk        7460    311.6     57.4        -  pass
   slow     func   fabric_clk        88     70.6      2.7        -  pass

The reordered chains were flushed on the R06 clock-tree netlist
(``make check-scan-flush RSJ_NETLIST=build/gate/4_cts.v``): 18 of 18 chains
bit-exact, 1,155 or 1,156 flops on ``core_clk`` and 44 on ``fabric_clk``.
The four-state reset run passed too (16 of 16 control outputs known), and
no instance of the netlist shares a name with a net.

5 Global route
==============

Global routing ran on the R06 tree with the repair of commit 6b1b42f (no
last-gasp phase, 5 ps hold margin). Repair took 512 s, against 3,095 s in
R05, and antenna repair found nothing to do. Global routing (15:04 to
15:39, ``build/flow_r06.log``) ran beside own IR estimate runs, a
clock-tree check and records on this tree (15:15) and the sustained IR map
(to 15:36), and R05's repair had a clock-tree trial and records beside it
(record R05). The setup figure is the flow's own, with both corners
loaded, and its worst endpoints are scan enable pins, which sign-off times
in ``shift`` at 10 ns. The routing gate
found no functional endpoint under -25 ps.

.. code-block:: text

   Total          4599614       1198842           26.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 876477 um
   final |  ... | -10.872 | ... | -63.0 | 6 | u_ahb_bridge.hrdata_q\[29\]$_SDFFE_PP0P_/SE
   [INFO RSZ-0032] Inserted 453 hold buffers.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -7.22
   worst slack min 4.83
   route_gate: functional setup under -25.0 ps: worst 0.0 ps; scan enable worst -7.2 ps
   Design area 16821 um^2 51% utilization.
   grt    cells 107295, cell area 14574 um2

The following table gives the usage of each layer. R05 used 27.9% in all,
with 940,029 um of wire.

=======  ==========  ==========
Layer    Usage (%)   Overflow
=======  ==========  ==========
M2       39.5        0
M3       44.2        0
M4       20.9        0
M5       20.1        0
M6       11.5        0
M7       1.3         0
Total    26.1        0
=======  ==========  ==========

.. image:: images/r06_global_route.png

6 Sustained IR estimate
=======================

``make ir-sustained`` ran on the R06 clock-tree database, with the sustained
bench run's activity, estimated wires, the typical corner and 2.0 mW in
each macro. It gave 61.56 mW, a VDD drop of 16.31 mV (2.33%) and a VSS rise
of 22.22 mV (3.17%), against the specification's 2.4% at virus power. The
worst points are the macro clock buffers beside the north scoreboards and
the parent store in the west column. The script uses 0.401 ohm a square on
M8 and M9, which is more than sign-off's value. Both worst points are
``BUFx12f`` macro clock buffers in the top row (y = 127.84 um), and the
database shows full-height M5 straps of both rails 1.9 to 2.6 um from them
and M6 straps 0.5 to 1.9 um away, so a missing strap is not the cause. The
current assigned to those buffers and the path from the top row's rails to
the straps are still to be checked.

.. image:: images/r06_ir_sustained.png

7 Detailed routing
==================

Detailed routing started at 15:39 from the saved global route (8 threads)
and stopped after 19 minutes, at 20% of the first iteration, with a peak
of 29.4 GB. The global-route records (15:44) and the four-state reset run
on the clock-tree netlist (to 15:58) ran beside it:

.. code-block:: text

   Failed to find a path between pin u_parent_store.u_word_3.u_macro/rdata_out[26] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_parent_store.u_word_3.read_data\[26\] in worker of routeBox ( 31920 63840 ) ( 35910 67830 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clk_macro_5 in worker of routeBox ( 31920 127680 ) ( 35910 130680 ).
   [ERROR DRT-0255] Maze Route cannot find path of net gen_plane\[3\].u_lane.sb_read_data\[1\] in worker of routeBox ( 215460 95760 ) ( 219450 99750 ).
   Error: detail_route.tcl, 54 DRT-0255
   Elapsed time: 18:58.19[h:]min:sec. CPU time: user 8288.68 sys 125.99 (739%). Peak memory: 29438068KB.

Fifteen nets failed, all at the pin edges of the parent store's east pair
(x = 33.21 um) and of scoreboard 3 (x = 216.37 um). The log also warns, for
every macro pin, that no routing track passes through its centre
(DRT-0419). Diagnosis: a macro pin is a 24 nm square on M4, on a 48 nm step
from 0.060 um above the macro's origin; the M4 tracks run at 12 nm plus
multiples of 48 nm. The floorplan script placed the macros at multiples of
the row height (y = 95.850 and 60.210 um), so each pin centre missed its
track by 6 or 18 nm, and where neighbouring pins took the off-track
approaches the router found none left.

Fix (commit c12a35f): the floorplan script puts the macros with OpenROAD's
``place_macro``, which lifts each origin to the next M4 track
(95.856 and 60.240 um) and keeps x. ``scripts/check_floorplan.py`` gained the
rule ``macros/pin-tracks``; on R06's floorplan database it reads FAIL (1,680
macro signal pins off their tracks), on the new floorplan PASS. The rows
around the macros change with the origin, so the flow runs again from the
floorplan as R07.

8 Not checked
=============

The clock and slack figures of section 4 rest on placement parasitics.
Detailed routing stopped (section 7), so the routed timing, DRC, the GDS
and the full sign-off run are not in this record. In ``shift`` the clock figures cover only the 7,460
registers behind no gate, because a gate whose SE is held at 1 passes no
edge in OpenSTA. The latest branches (plane 1 joiner and head registers at
about 261 ps mean) set the insertion delay, since the balance can only
delay early branches.
