..
   ==========================================================================
   r08_routed_pass.rst: run R08, clock tree to GDS and sign-off
   ==========================================================================

=====================================
R08: Clock tree to GDS and sign-off
=====================================

1 Changes and purpose
=====================

R08 runs the flow from the clock tree on R07's placed database (same
floorplan and placement), at PARENT_SLOTS = 96 and 8 threads. It carries
the fixes that R07's detailed routing called for:

- The clock trunk, H-tree and gate feeds keep a non-default rule of twice
  the spacing, now at the minimum width of each layer (commit 4c03ce0). R07
  used twice the minimum width (0.048 um), which is not in the kit's width
  tables, and its router kept 137 markers on these nets.
- Global-route capacity kept back: M2 0.50, M3 0.35, M4 to M7 0.15 (commit
  80a9fcc; R07 had 0.25 everywhere and left most first-pass violations on
  M2).
- Detailed routing ends after 20 passes (commit 9505f4c), so that a run
  that stops converging still writes its database. Each later stage now
  hashes its own settings of ``config.mk``.

2 Trial tree with the table's next width (R08a)
===============================================

A first tree (R08a, 22:53) gave the wide nets the next width of each table
(0.12 um on M4 and M5, 0.16 um on M6 and M7). Its clock-tree stage ended
with these lines (``4_1_cts.log``):

.. code-block:: text

   post_cts: target 269.8 ps from 11056 gated registers, 27 balance buffers
    178.44  355.43 latency
   [INFO RSZ-0032] Inserted 7258 hold buffers.
   worst slack max -4.69
   worst slack min 2.81

against a target of 241.0 ps, 20 balance buffers and 5,575 hold buffers in
R07. The 355 ps is the stage's latency report with both corners loaded.
The run was stopped after the tree and restarted with minimum widths
(R08b, 23:14). R08b's tree came out identical to R08a's in every printed
figure, so the width of the rule was not the cause.

The cause was found by reading R07's and R08's clock-tree databases in one
script (SS only, placement parasitics, M5 clock RC): the trunk's buffers
are placed alike, but the arrival at the H-tree centre reads 68.2 ps in
R07 and 82.2 ps in R08, and at the second H-tree level 141.9 and 165.9 ps.
With R07's rule taken off its nets, R07's database reads exactly R08's
arrivals. OpenROAD's placement estimate therefore credits a rule given as
a multiple of the width (``-width {*2}``, R07) with a lower resistance,
and ignores widths given per layer. R07's 311 ps was an estimate for
0.048 um wires that no legal route can have. With minimum-width wires the
estimate is the honest one: at SS alone the tree reads 229.8 to 329.5 ps
(rise) and 239.6 to 343.7 ps (fall), inside the 350 ps budget. The final
figures come from the routed, extracted database (section 6). The message
of commit 4c03ce0 blames the added capacitance of the 0.12 um width, which
this comparison disproved; the comment in ``cts_tree.tcl`` is corrected in
commit 389c754.

3 Clock tree and global route (R08b)
====================================

Tool lines of the clock-tree stage and of global routing (``5_1_grt.log``):

.. code-block:: text

   post_cts: target 269.8 ps from 11056 gated registers, 27 balance buffers
   [INFO RSZ-0032] Inserted 7258 hold buffers.
   worst slack max -4.69
   worst slack min 2.81

   M2              511601        237118           46.35%             0 /  0 /  0
   M3              916870        426696           46.54%             0 /  0 /  0
   M4              945591        230482           24.37%             0 /  0 /  0
   Total          4497391       1212587           26.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 885537 um
       final |       4 |     278 |       17 |      2 |     1 |    +0.0% |  -21.162 |   -30713.5 |    -1570.5 |    233 | _158267_/SE
   [INFO RSZ-0032] Inserted 601 hold buffers.
   Took 1341 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -skip_last_gasp -verbose
   [INFO ANT-0002] Found 0 net violations.
   Design area 16945 um^2 51% utilization.
   route_gate: functional setup under -25.0 ps: worst -11.0 ps; scan enable worst -21.2 ps

The following table compares the stage figures with R07's.

==========================================  ============  ============
Figure                                      R07           R08b
==========================================  ============  ============
Hold buffers after the tree                 5,575         7,258
Setup / hold after the tree (ps)            +0.8 / +3.9   -4.7 / +2.8
Global route overflow                       0             0
M2 / M3 usage of the adjusted capacity      39.4 / 43.6%  46.4 / 46.5%
Wire length (um)                            876,223       885,537
Worst functional setup at global route      -22.5 ps      -11.0 ps
Worst scan enable setup (flow SDC)          -50.0 ps      -21.2 ps
Hold buffers at global route                338           601
Design area (um²)                           16,801        16,945
==========================================  ============  ============

The post-tree repair works on the slower tree estimate of section 2, which
is the likely cause of the 1,683 further hold buffers; where they stand
was not analysed. With a third less capacity on M2, its usage rose by 7
points only, and M4 and M5 rose from about 20% to 24%.

Global routing, with its 1,341 s of repair, ran from 23:33 to 00:25
(``build/r08/logs/5_1_grt.log``) beside the variant's IR cases of section 4
(two 2-thread sessions one after the other, 23:39 to 00:00) and the
clock-tree comparison of section 2 (23:34 to 23:50).

4 Parent store position (IR, placed databases)
==============================================

R07's IR study left the parent store in the north-west corner as the cause
of the worst VSS rise (record r07, section 3). A copy of the flow in its
own build folder placed a variant with the store's two pairs centred on
the core's height, on the VSS bump at (30.68, 65.34) um, with everything
else unchanged; its bump file came out identical to
``signoff/rsj_bumps.toml``. Both placed databases (R07's and the variant's)
were analysed by ``ir_sustained.tcl`` at the virus bench run's power
(estimated wires, no clock tree, TT), with the flow's grid and with M6 and
M7 reinforced:

==============================  ===========  ===========  =================================================
Case                            VDD drop     VSS rise     Worst VSS point
==============================  ===========  ===========  =================================================
Top of column, flow grid        2.20%        2.67%        parent store word 0 macro, (14.98, 112.42) um
Top of column, reinforced       1.95%        2.29%        splitter clock gate, (87.18, 74.52) um
Centred, flow grid              2.06%        2.32%        lane 1 j0 clock gate, (125.42, 106.38) um
Centred, reinforced             1.81%        2.04%        lane 1 j0 clock gate
==============================  ===========  ===========  =================================================

Power was 63.1 and 63.8 mW (cells 47 mW, eight macros at 2.0 mW). In the
west column alone the move takes 6.2 mV of VSS rise off with the flow grid
and 4.6 mV with the reinforced one, and adds at most 0.5 mV of VDD drop.
The move cost 9 ps of setup at placement (+12.4 to +3.3 ps, SS, ideal
clocks; the variant was placed with 4 threads, R07 with 8, so part of it
may be run-to-run difference) and 0.3% of wire length;
``check_floorplan.py`` passes all 21 rules on the variant.

Not covered: the databases have no clock tree, so clock power (about
15 mW on R07's tree) is missing, and before the tree each clock gate
carries the power of its whole gated net, so the lane worst points are
partly an artefact of the method. With the clock gates left out, the worst
VSS rise reads 2.67% against 2.22% (flow grid) and 2.18% against 1.94%
(reinforced).

Both changes are committed for the next run from the floorplan (commit
5c0d345): the centred store in ``floorplan.tcl``, M6 at 0.416 um and M7
every 2.7 um in ``pdn.tcl``. R08 keeps the R07 floorplan and grid, so its
sign-off IR is expected to read about R07's 3.2% of VSS rise.

.. image:: images/r08_ir_virus_store_top.png

.. image:: images/r08_ir_virus_store_centred.png

5 Detailed routing
==================

Detailed routing started at 00:38 (8 threads, peak 37.1 GB) and ended
clean after pass 6, 2 h 21 min later. The only other run in the build logs
during it was a 4-job Verilator build of the bench for the IR maps at
01:41 (``build/final/sim_prebuild.log``). Violations after each pass:

=====  ===========  ==============  ==================
Pass   Violations   Elapsed (min)   R07 (min)
=====  ===========  ==============  ==================
0      30,580       43.2            36,145 (47)
1      3,645        52.5            4,943 (65)
2      2,411        30.3            3,493 (42)
3      30           11.6            271 (17)
4      5            0.4             172
5      5            0.4             138
6      0            2.9             137, stopped at 7
=====  ===========  ==============  ==================

Pass 0 left 9,585 M2 end-of-line keep-outs (R07: 11,385), 6,310 M2
rechecks and 2,065 M2 shorts, so M2 is still most of the router's work.
No pass reported a Rect Only marker: with widths from the tables the clock
nets route clean. The router's antenna check found 0 net and 0 pin
violations, and the design area stayed 16,945 um² (51%).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 17:34:15, elapsed time = 02:21:15, memory = 32903.90 (MB), peak = 37106.46 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

6 Finish and sign-off
=====================

The finish stage wrote the final database, SPEF and GDS at 03:21 (fill,
extraction, the flow's reports at each corner). The flow's own figures on
the extracted database (``build/flow/reports/records_base.txt``):

.. code-block:: text

   final  SS func  setup WNS   -38.3 ps  TNS     -201.4 ps
   final  cells 109091, cell area 14698 um2
   final  FF func  hold  WNS    -0.8 ps  TNS       -1.2 ps

The routed layout (VDD and VSS straps omitted):

.. image:: images/r08_routed.png

``signoff run signoff/rsj.toml -j 8 --record --out build/signoff/full``
ran in full on this database and GDS, in both modes, from 03:21. Its
results, check by check:

=============  =======  ==================================================================
Check          Result   Figure or first failure
=============  =======  ==================================================================
lock           pass     2 of 2
design         pass     14 of 14
bench          pass     16 of 16
coverage       pass     3 of 3
mutants        pass     2 of 2
size           pass     2 of 2
placement      pass     4 of 4
macros         pass     7 of 7
grid           pass     7 of 7
routing        pass     6 of 6
drc            pass     3 of 3 (the kit's deck on the GDS, 76 windows)
lvs            pass     7 of 7
parasitics     pass     3 of 3
corners        pass     11 of 11
power          pass     4 of 4
antenna        N/A      the kit has no antenna rules (the router's check found 0)
structure      fail     4 constant outputs (hwN_strb[0]), 38 unread inputs, not listed
crossings      fail     2 unlisted reset crossings, 2 entries that match nothing
electrical     fail     154 pins over 0.32 ns slew at SS, 1 output over 23.04 fF
slack          fail     setup -38.3 ps (13 endpoints) SS func; hold -0.8 ps (3) FF
equiv          fail     9 registers of the plane 1 tag table differ from synthesis
rtl            fail     the same 9, hwN_strb[0], 61 unmatched and 5 undecided registers
gatesim        fail     12 of 24: every run on the final netlist fails
ir             fail     VSS 2.68% (18.8 mV) at parent store word 0; VDD passes
clocks         fail     clock slew 75.9 ps at TT (limit 60), 9 pins, both modes
constrained    pass     19 of 19
sdc            pass     23 of 23
exceptions     pass     3 of 3
goals          pass     3 of 3
levels         N/A      no hardened block
faults         N/A      no fault listed
record         N/A      figures written to runs/signoff.csv
=============  =======  ==================================================================

The run ended at 04:21, after an hour (the timing audits of the two
modes took most of it). Beside it ran the own checks of section 7 (03:21 to
03:57), two runs of the structure check (03:27 and 04:11), equiv on four
earlier databases (03:41 to 03:48) and the scan-reorder test below (04:16
to 04:24). Its verdict:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3587 s
           fail slew/func/TT: 75.937 ps (at most 60), u_splitter.gen_request[2].plane_head_q[1]$_DFF_P_/CLK; 9 of 18580 pins over
   PASS  constrained  19 of 19 items passed, 3588 s
   PASS  sdc          23 of 23 items passed, 3592 s
   PASS  exceptions   3 of 3 items passed, 3585 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rsj (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that ``--record`` wrote; later runs
are compared with it.

DRC ran the kit's deck on 76 of the die's 378 windows, as sign-off draws
them, and judged none of its 82,063 markers, which lie in 17 rules that
stock blocks break too. The routing check notes that nets with a
non-default rule were held to the LEF's spacing, not to the rule's.

Equivalence by stage. equiv was run alone (``--only equiv``, own
``--out``) on earlier databases of the same run to find where the plane 1
difference enters:

==================  ============================================
Database            equiv
==================  ============================================
2_floorplan.odb     pass, 6 of 6
3_place.odb         pass, 6 of 6 (R07's placement, used by R08)
4_cts.odb           fail, the same 9 registers
5_1_grt.odb         fail, the same 9 registers
6_final.odb         fail, the same 9 registers
==================  ============================================

The registers (pending_any, pending_found, pending_tag[6:0] of the plane 1
tag table) are clocked straight from the tree in both databases, so the
difference is in their next-state logic. Tracing the input cone of
pending_tag[0] in both databases shows one change: a BUFx6f whose input was
the QN of ``gen_plane[1].u_tag_table.pending_q[58]`` takes it from
``gen_plane[1].u_lane.gen_skid[0].data_q[223]`` in the clock-tree database.
pending_q[58] was the last register of a chain, and that buffer, inserted
by repair, drove both tag-table logic and the path to the scan-out port.
``scan_reorder.tcl`` relinks a chain's tail by moving the input of the
repeater nearest the last register, so the logic moved with it to the new
last register. Every gate-level bench run on the final netlist fails in
line with it (plane 1 response ready held low), while the own scan flush
and four-state checks pass, since they shift chains and start idle.

Fix (committed after the run): only repeaters whose output drives nothing
but the path to the port move with the tail; a shared one keeps its input.
The committed and the fixed script were each run alone on the placed
database (``3_place.odb``), and equiv was run on each result (``--only
equiv``, own ``--out``). The two equiv runs ran side by side from 04:20,
beside the last minute of the full run:

==================  ===================================================
Script              equiv on the reordered placed database
==================  ===================================================
as in R08           fail, the same 9 registers (249 s)
fixed               pass, 6 of 6 (82 s)
==================  ===================================================

The fix has not yet run in a full flow.

The worst setup path after routing (sign-off, SS, ``func``):

.. code-block:: text

   Startpoint: u_walker.plane_q[0]$_SDFFE_PP1P_
   Endpoint:   gen_plane[1].u_tag_table.free_tag_q[2]$_SDFF_PP0_
    94   82.0923    0.1012    0.0379    0.5203 ^ place17594/Y (BUFx10_ASAP7_75t_L)
     7   11.0487    0.2027    0.3005    0.8208 v _128336_/Y (AOI21x1_ASAP7_75t_R)
                                       -0.0383   slack (VIOLATED)

An AOI21x1 with 7 loads takes 300 ps there; the flow's last timing repair
is at global route, where the worst functional slack read -11.0 ps on
the flow's estimate. The slew
misses (154 pins at SS) come from the same cause.

7 Own checks on the final layout
================================

The own checks of ``make signoff`` were run one by one on the final
database and netlist, beside the sign-off run (the make target itself
was not used, since the floorplan scripts had changed for the next run
and make would have rerun the flow):

============================  =======  =========================================================
Check                         Result   Figure
============================  =======  =========================================================
check_floorplan.py            pass     21 rules; 51.3% utilization, SLVT 8.7% of 103,634 cells
check_clock_tree.tcl          fail     clock slew 75.9 ps at TT ``func`` (limit 60); insertion
                                       322.3 ps and skew 66.0 ps at SS, all others pass
check_scan_flush.py           pass     18 of 18 chains bit-exact on ``6_final.v``
check_xprop.py                pass     16 of 16 control outputs known after reset
ir-map-virus                  done     sign-off's ir files: VDD 2.34%, VSS 2.68%
ir-sustained                  done     62.40 mW, VDD 1.99%, VSS 3.05% (extracted, TT)
============================  =======  =========================================================

.. image:: images/r08_ir_virus_signoff.png

.. image:: images/r08_ir_sustained.png

Sign-off's ir check read the same VSS point as the own estimate on the
placed database (2.67% at word 0, section 4), which supports using the
estimate to judge the next floorplan.

After the run, the configuration gained the missing structure and
crossing entries: the four strobe bits and 38 unread inputs under
``[[allow]]`` with their reasons, the registered resets that synthesis
keeps (``bridge_fabric_rst_q``, ``u_splitter.u_plane_select.rst_q``) as
the sources of the handshake-clearing synchronizers in place of the
synchronizer outputs, and no ``shift`` entry for the reset ports, which
sign-off does not search in that mode. A run of those two checks alone
(``--only structure,crossings``, own ``--out``) then passed: structure 7 of
7, crossings 7 of 7.

8 Not checked
=============

- The scan-reorder fix in a full flow, and the pin with 75.9 ps of clock
  slew.
- An ECO stage for the routed timing and design-rule misses.
- The new floorplan and grid (commit 5c0d345) in a full run.
