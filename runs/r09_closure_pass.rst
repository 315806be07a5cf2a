..
   ==========================================================================
   r09_closure_pass.rst: run R09, RTL fixes and the 54% outline
   ==========================================================================

==========================================
R09: RTL fixes, 54% outline, closure round
==========================================

1 Changes and purpose
=====================

R09 runs the whole flow from synthesis at the outline frozen for 54%
(core 249.48 x 124.74 um, die 253.80 x 126.90 um), at PARENT_SLOTS = 96 and
8 threads. It carries every fix that R08's reports justified, by class:

.. table::

   ======================  ===========================================================  ========
   Class                   Change                                                       Commit
   ======================  ===========================================================  ========
   Final-netlist function  scan_reorder.tcl moves only repeaters that drive nothing     73b7665
                           else
   Final-netlist function  strobe 0 of a beat is a constant without a register          4a9cfaa
                           (rtl check: hwN_strb[0] read as a constant)
   Final-netlist function  the AHB bridge's state register is kept out of FSM           486bec8
                           re-encoding (rtl check: 61 bridge registers unpaired)
   Setup at SS             the walker registers the offer plane one-hot, one register   4a9cfaa
                           per tag table (worst path ran from plane_q through a fanout
                           of 94)
   Setup at SS             global-route repair to a 30 ps setup margin (R08's estimate  4a9cfaa
                           was 27 ps optimistic on its worst path)
   Electrical              global-route repair to 80% of the slew and capacitance       4a9cfaa
                           limits
   Hold at FF              skid gates fed from the trunk at the centre and left out of  117dcbe
                           the balance; gates near the centre line fed from the centre
   Clock pin slew          leaf buffers more than 8 um from their registers moved onto  117dcbe
                           them
   Static IR               parent store centred on the west column's VSS bump, M6 and   5c0d345
                           M7 reinforced
   Routing time            one site of padding at legalization, parent store 12 um off  117dcbe
                           the west edge, markers written after every routing pass
   Utilization             the 54% outline, bump sources regenerated                    4a9cfaa,
                                                                                        712700f
   ======================  ===========================================================  ========

2 Causes read from R08
======================

2.1 Worst setup path
--------------------

Sign-off's worst path at SS ran from ``u_walker.plane_q[0]`` through a
BUFx10 with 94 loads and an AOI21x1 with 7 loads (300 ps) into
``gen_plane[1].u_tag_table.free_tag_q[2]`` (-38.3 ps). The AOI21x1 formed
``walker_home[1]``, the decode of the walker's state and plane, which
starts each tag table's free-tag search. The walker now registers that
decode one-hot (``home_q``), one bit per tag table, so each search starts
at a register of its own. The new walker was proved equal to the old one
at its outputs with Yosys (``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct``, 749 of 749 cells), and the same proof fails on a copy
whose register loads one state early.

2.2 The rtl check
-----------------

R08's rtl check failed on 70 of 18,578 registers and on four outputs. The
following table sorts its unproved points (``rtl/points.txt``).

.. table::

   ============================================  ======  ===================================================
   Points                                        Count   Cause
   ============================================  ======  ===================================================
   plane 1 tag table (pending_tag, pending_any,  9       scan-reorder fault, fixed in 73b7665
   pending_found), differ
   u_ahb_bridge registers, unmatched             61      the bridge's state register was re-encoded by
                                                         Yosys's FSM pass into three unnamed registers
                                                         (``_158267_`` to ``_158269_``), so no register that
                                                         depends on the state could be paired
   hwN_strb[0] and tail_strb[0], no partner      8       reset-less register with a constant input, which
                                                         synthesis turns into a tie cell
   tag-table beat_room and beat_count bits,      5       17-bit add and compare cones that the SAT step left
   undecided                                             open within its conflict limit; judged over random
                                                         cycles by the check
   ============================================  ======  ===================================================

A Yosys run of the bridge alone shows the FSM pass extracting ``state_q``
without the attribute and leaving it alone with ``fsm_encoding = "none"``.

2.3 Hold buffers
----------------

The tree and its repair added 7,258 hold buffers in R08. Traced to the
load that each protects (flow's SDC, FF corner, placement parasitics), they
fall into the classes of the following table.

.. table::

   ==================================  ===========  =========
   Protected load, start               Buffers      Endpoints
   ==================================  ===========  =========
   Register D, from an input port      4,991        2,776
   Register SI, from a register        850          753
   Register file input, from register  214          228
   Gate input, from register or logic  1,192        \-
   Other                               11           \-
   ==================================  ===========  =========

Input ports are budgeted from the mean clock arrival with a minimum delay
of 0, so every bit needs as much delay as its skid registers' clock is
later than that mean, plus the derate and uncertainty. Lane 1 was 33 ps
later than the other lanes: its gates stood astride the core's centre line
and were fed from the east parent node, 71 to 105 um away, and the balance
step can only delay a branch. Every SI pin that needed a buffer was on a
scan link between two clock leaves.

2.4 Clock pin slew
------------------

The 75.9 ps at TT came from one leaf net of the gated net
``u_splitter.gen_request[2].plane_head_clk``: its buffer stood at the gate,
19 um from its nine registers, and the routed leaf took 84 um of wire
(14.7 fF, 3.1 kOhm). The buffer's own output slew was 11.5 ps, and the slew
at the pins was alike at every corner (74 to 79 ps), so the wire made it.
Fourteen leaves of small gated nets had their buffer 9 to 24 um away.

2.5 First routing pass
----------------------

R08's first routing pass left 30,580 markers, 20,050 of them on M2
(eolKeepOut 9,585, Recheck 6,310, Short 2,065). No marker file exists for
that pass. Read in 5 x 5 um bins, placement was even (at most 79% of a bin's
rows), and all 32 bins over 85% after the tree came from hold buffers
legalized beside the skid registers, in the 8.64 um strip between the west
edge and the parent store and under the plane 1 and 2 ports. M2 guides per
bin followed pin density (correlation 0.98) rather than cell density, so
more M2 capacity kept back would help little. A first pass on two cut-out
windows (12% of the block) gave 1.06 markers per um² against 0.99 for the
whole block, so most markers are spread over ordinary areas. The padding
of one site at legalization is therefore a judgement, not a measured cure.

3 Placement
===========

.. code-block:: text

   setup WNS 3.2 ps, TNS 0.0 ps
   core 31120 um2, cells and taps 13593 um2, macros 2247 um2, utilization 50.9%
   placed cells 93249 (taps 4769 aside), scan flops 18578, buffers 7753, SLVT 6.3% of cells

check_floorplan.py passed all 21 rules on the placed database.

4 Clock tree
============

4.1 Trial on R08's placement
----------------------------

The new tree scripts were first run on R08's placed database. Lane 1's
branches came out at 255 to 269 ps (R08 288 to 299 ps), the skid branches
at 230 to 255 ps against a gated target of 264 ps, and 16 leaf buffers
moved by 8.3 to 24.5 um. The log's last line reads 2,870 hold buffers, and
that figure went into the commit message of 117dcbe. It is wrong: the
repair's buffer counter restarted at iteration 2,310, and the trial's
database holds 6,634 hold buffers.

4.2 R09
-------

.. code-block:: text

   cts_tree: 3 trunk buffers, 4 taps, 7440 registers, 45 gates on 11 feeds, 16 macro clock pins
   post_cts: 37 leaf buffers moved
   post_cts: target 262.0 ps from 8280 gated registers, 22 balance buffers
   [INFO RSZ-0032] Inserted 5776 hold buffers.

The flow's records after the tree: setup +0.7 ps at SS, hold +1.9 ps at
FF, 106,203 cells, 14,514 um² (placement parasitics). Sign-off's equiv
check passed on the clock-tree database against the synthesized netlist,
so the scan-reorder fix holds in a full run.

The following table compares the hold buffers with R08's by class.

.. table::

   ===========================================  =======  =======
   Protected load, start                        R08      R09
   ===========================================  =======  =======
   Register D, from an input port               4,991    2,267
   Register D, from a register                  0        285
   Register SI, from a register or port         860      795
   Register file input, from a register         214      323
   Gate input, from a register or logic         1,192    2,100
   Total                                        7,258    5,776
   ===========================================  =======  =======

The port buffers fell by 2,724. Lane 1's port capture moved from 61.9 ps
after the reference to 2.6 ps before it, and its port buffers from 1,745 to
130. Three new costs took part of the gain back: the skid registers now
launch 9 to 53 ps before the J0 registers, which took 824 buffers on the
skid to J0 paths; the register file inputs, launched from the intake's skid
registers, took 1,244 in all (at least 725 in R08); and lane 3's skid gates
stand 133 um from their feed at the centre, so lane 3 is the latest lane.

5 Global route
==============

Global routing ended without overflow on the smaller core, at 32.0% usage
(M2 50.6%, M3 52.0%, M4 25.3%, M5 29.6%, M6 14.1%, M7 4.7%) and 916,579 um
of wire (R08 26.96% and 885,537 um). Its repair found 5,131 endpoints under
the 30 ps setup margin, the worst at -104 ps on the tag tables' remaining
counts, and ended at -8.7 ps with 708 endpoints still under the margin
(1,015 s, 403 cells resized, 30 buffers, 11 clones, 165 hold buffers).
The hold repair stalled on one scan link (``gen_plane[3].u_lane.hw_data[195]``
SI) for several hundred passes, because the flow's constraints time scan
inputs at the functional period, so a delay there breaks its setup.

.. code-block:: text

   route_gate: functional setup under -25.0 ps: worst -8.7 ps; scan enable worst -6.7 ps
   worst slack max -8.68
   worst slack min 2.06

Global routing ran from 06:58 to 07:33 beside the own IR study on R09's
placed database (2-thread sessions from 07:03, section 9), hold analysis
sessions (07:11 to 07:23), view and timing-model trials on R08's database
(to 07:19), the clock-tree records and equiv check (to 07:03) and the end
of the ECO stage's test on R08 (to 06:59).

Sign-off's early check passed on the global-route database (lock, taps,
exceptions, constrained, sdc: 79,424 timed endpoints, 8 exceptions).

6 Detailed route
================

The first pass left 30,261 markers in 43 minutes (R08 30,580 in 43
minutes), so the padding of one site changed little. R09's first pass
(07:37 to 08:20) ran beside the IR study's 2-thread sessions and sign-off's
early check on the global route (07:39 to 07:48), and its second (08:20 to
09:10) beside the IR study's sessions until 08:45, when their memory
watchdog stopped them at 7 GB free (``build/ir_study2/watchdog.log``).
R08's first two passes had only a 4-job Verilator build at 01:41 beside
them. The following table gives the markers by rule on M2 and M3.

.. table::

   ===============  =======  =======  =======
   Rule             M2 R08   M2 R09   M3 R09
   ===============  =======  =======  =======
   eolKeepOut       9,585    8,379    792
   Recheck          6,310    6,775    4,345
   Short            2,065    1,980    571
   EOL              1,452    1,220    221
   Metal spacing    638      530      1,453
   ===============  =======  =======  =======

The second pass left 3,194 markers after 51 minutes (R08 3,645 after 52).
Its marker file (``5_route_drc.rpt-1.rpt``) is the first that the router
writes, since the first pass writes none even with a report step of one.
Binned by region, the markers lie in every lane and are densest in the
middle of the die (x 120 to 210 um, y 30 to 70 um), where the tag tables
and the counter file stand, with 339 in the west column and 66 to 185 in
the north strip of each lane under the plane ports. The worst 10 um bins
hold 30 to 57 markers each. So the pass time comes from pin access over
the whole of the tag tables' and counter file's small gates, as R08's pin
density map showed, and not from the macro or port channels.

.. table::

   ========================  ========
   Region                    Markers
   ========================  ========
   Lane 1, middle            405
   Lane 2, south and middle  768
   Lane 3, middle            343
   West column               339
   Lane 0, south and middle  468
   Lanes 1 and 3, south      392
   North strips, all lanes   479
   ========================  ========

Detailed routing ended clean after eight passes (30,261, 3,194, 1,997, 49,
8, 7, 7, 0), in 2 h 27 min at 8 threads with a peak of 38.6 GB, and with
no antenna violation (R08: six passes, 2 h 21 min). R09's router ran from
07:35 to 10:02 (``build/flow/logs/asap7/rsj/base/5_2_route.log``) with
other runs beside it until 08:45 and none after in the build logs, and
R08's had only the Verilator build beside it. The routed wire is 734,676
um. So the 3% smaller core at 54% kept the routing time of R08 but did not
shorten it, and the cause named above is not removed by padding.

7 Sign-off
==========

Fill, extraction and GDS were written at 10:31, and the full sign-off run
(``signoff run`` in both modes, 8 jobs, ``--record``) read the routed
database before the ECO stage, through a copy of the configuration whose
``[files]`` name the base variant. Its flow records read setup -3.5 ps
(TNS -7.2 ps) at SS and hold -3.8 ps (TNS -75.3 ps) at FF, with 107,268
cells and 14,606 um² of cell area. The following table compares the checks
that failed in R08.

.. table::

   ===========  ========================================  ===========================================
   Check        R08                                       R09
   ===========  ========================================  ===========================================
   equiv        9 registers of plane 1's tag table        pass
   rtl          70 registers, 4 outputs                   pass, no unproved point
   gatesim      12 of 24 runs fail                        pass, 24 of 24 (BIST run among them)
   structure    unlisted items                            pass
   crossings    unlisted reset crossing                   pass
   ir           VSS 2.68%, VDD 2.34%                      pass, VDD 1.91% (13.4 mV), VSS 1.44%
   slack        setup -38.3 ps, hold -0.8 ps              setup -3.5 ps (3 endpoints), hold -3.8 ps
   electrical   154 slew pins, 1 capacitance              6 slew pins at SS (worst 0.340 ns)
   clocks       75.9 ps clock pin slew at TT              see section 8
   ===========  ========================================  ===========================================

The slack figures come from sign-off's timing reports (``setup.rpt``,
``hold.rpt``, ``max_slew.rpt``) of each mode and corner.

.. code-block:: text

   -0.0035 slack (VIOLATED)  gen_plane[2].u_scoreboard.u_macro -> gen_plane[2].u_tag_table.beat_room[11]
   -0.0028 slack (VIOLATED)  u_walker.request_home[2] -> gen_plane[2].u_tag_table.free_tag_q[2]
   -0.0009 slack (VIOLATED)  u_intake.skid_read_q -> u_parent_store.u_word_3.u_macro
   -0.0038 slack (VIOLATED)  gen_plane[2].u_lane.gen_skid[0].data_q[96] -> gen_plane[2].u_lane.j0_data[96] (hold, FF)

The walker's new register removed R08's 300 ps cell: the path through
``request_home[2]`` misses by 2.8 ps. The hold misses are the skid to J0
paths of section 4.2.

8 Own checks
============

The own checks ran by hand on the routed database, since ``make signoff``
would first run the ECO stage.

.. table::

   =========================  =========================================================  =======
   Check                      Result                                                     Verdict
   =========================  =========================================================  =======
   check_floorplan.py         utilization 54.2% (bar 54.0%); 20 other rules pass,        FAIL
                              SLVT 8.0%, chains 16 x 1,156 and 2 x 41
   check_clock_tree.tcl       SS func 317.9 / 96.6 ps (skew over 80), SS shift 317.9 /   FAIL
                              44.8, FF func 235.3 / 77.4, FF shift 231.2 / 36.4, TT
                              func 258.4 / 79.7 with 40.9 ps clock pin slew
   scan flush                 18 of 18 chains bit-exact                                  PASS
   four-state reset run       16 of 16 control outputs known                             PASS
   sustained IR (own)         103.72 mW, VDD 1.80%, VSS 1.32%                            map
   timing models              9,568 arcs a corner, none over 2 ps                        PASS
   =========================  =========================================================  =======

The skew miss is the price of the early skid registers. They now capture
26 to 53 ps before the latest registers at SS, which took 2,724 buffers off
the port paths but moved the spread of arrivals past 80 ps. The timing
models were built by ``make views`` from this database and committed.

9 Next round
============

An own study on R09's placed database, with the IR method matched to
sign-off's (record R08b), found the worst VDD point at two intake clock
gates at the end of a row west of the parent store, 3.3 um past the last
M5 strap: 2.94% there, against 1.3 to 1.5% for the store's own current. A
13.5 um edge gap reads 1.74%, and the store's pairs split 25 um either side
of the VSS bump read 1.59% (1.65% on the clock-tree database). Sign-off
read 1.91% on the routed layout, so the change is not needed for the limit
and was not adopted.

For the next round: the ECO stage on R09's routed database (setup, hold
and slew); a tree that clocks the skid registers and the J0 registers
alike, or the skid registers less early, to bring skew under 80 ps and
remove the skid to J0 hold buffers; feed lane 3's skid gates from a point
nearer the lane; and, for utilization, fewer hold buffers.

10 Not checked
==============

- The ECO stage did not run on R09, so the files that the committed
  configuration names do not exist yet, and the committed views were built
  from the base variant's database.
- The timing models leave out the derates of the SDC and keep only the
  late clock to output (section 8, and the integration guide).
- The new CI arrangement was not timed.
- Whether padding shortens routing elsewhere on the block was not tested;
  R09 changed several inputs at once.

At this record the sign-off run's timing audits were still running (their
checks slack, clocks, electrical, sdc, constrained, exceptions, goals and
record had not reported), so the run's verdict and ``runs/signoff.csv``
were not renewed. The slack and slew figures above are read from the
reports that its timing sessions had already written. Every other check
had reported: pass on lock, design, size, structure, placement, grid,
coverage, bench, crossings, macros, LVS, parasitics, corners, power,
routing, DRC and mutants; equiv, rtl, gatesim and ir failed only because
their rows in ``signoff/pending`` no longer had anything under them, and
those rows were removed.
