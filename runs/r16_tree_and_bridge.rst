..
   ==========================================================================
   r16_tree_and_bridge.rst: run R16, the tree stage and the bridge's load
   ==========================================================================

=========================================================
R16: Clock Tree around the Register Files, Bridge Load
=========================================================

1 Purpose
=========

Run R16 lays out the RTL again from synthesis, with the three remedies
that record R15, section 6 names: the bridge's request registers load on
an enable written from the state and the synchronized signals alone
(commit cd0f414), the tree stage keeps branches off the register files and
feeds the register file clocks one level higher (commit a3f5cb8), and the
ECO pass gains a clock skew step. The run went on to its detailed route,
ECO pass and sign-off in the build cache (sections 6 to 8).

2 Synthesis and placement
=========================

Synthesis of commit cd0f414 gave 93,056 cells and 14,248.5 um2 (R15
93,354 and 14,257.9). ``scripts/study/bridge_enable_probe.tcl`` reads 27
timed paths from ``held_error_q`` into the request registers on R15's
placement and none on R16's. ``make check-bridge-reset`` passed (756
trials) and the bench passed 16 of 16 items (``signoff run --only
lock,design,bench``). Placement ended at setup +32.4 ps with ideal clocks, 13,668 um2 of cells
and taps (51.1%) and 93,982 placed cells (R15 +16.2 ps, 13,733 um2).

The placement stage was stopped by mistake in its last step (the copy of
the detailed placement to ``3_place.odb``) by a process kill meant for a
trial. Its detailed placement had finished and been written; the copy
(ORFS ``do-3_place``) was run by hand and the stage's stamp written with
the hash that the make rule computes.

3 Clock tree
============

3.1 Cause in R15
----------------

``scripts/study/clock_latency_judge.tcl`` globally routes a tree stage's
database with the flow's layers and capacities, without repair, and reads
every register and register file clock at SS. On R15's tree it read 249.0
to 368.6 ps, against 251.5 to 369.1 ps on R15's final extraction, so it
judges a tree in minutes. R15's latest registers hung from leaf buffers
west of the parent store, fed by a branch buffer 38 um east of them. The
register files block M1 to M4; the routed wire of that branch was 176 um
(M5 126.8 um, M4 36.9 um), through the 2 um channel between the macro
rows.

3.2 Trials
----------

Each trial ran the tree stage at 4 threads in a worktree of its own and
was judged as above (SS, ``func``, global-route parasitics):

=========================================  ==============  ============  =============
Tree stage                                 Placement       Arrivals      Hold buffers
                                                           (ps)          (tree stage)
=========================================  ==============  ============  =============
R15's stage                                R15             249.0-368.6   7,099
nearest same-level buffer re-feeds the     R15             249.7-345.4   6,800
blocked leaves
own buffer at the blocked leaves' centre   R15             247.5-335.9   6,436
as above, macro clocks one level up        R16             249.7-349.9   6,567
(nearest reachable at any distance)
as above, leaf-level fallback              R16             249.4-362.4   6,353
one level up, nearest at all beyond        R16             249.3-338.7   5,954
50 um (commit a3f5cb8, R16)
=========================================  ==============  ============  =============

The fourth row fed two register files 82 um away, which loaded a branch
and made the southwest quadrant's leaves 8 ps later; the fifth fed them
beside leaf buffers across the parent store, 22 ps after the latest
register. R16's tree keeps a spread of 89.4 ps on the judge, against the
own check's 80 ps, so the ECO pass gained a skew step (section 5).

4 Global route
==============

Two global-route stages ran side by side on R16's tree: the flow's
(``downsize_slack`` 60 ps, 8 threads) and a trial with 40 ps (4 threads).
Both removed about 3,170 of the 5,954 tree-stage hold buffers and kept
about 2,785 as HB1xp67.

=====================================  ===================  ===================
Figure                                 downsize 60 ps       downsize 40 ps
=====================================  ===================  ===================
cells made smaller                     16,386               17,265
end of stage, setup SS / hold FF       +15.1 / -11.3 ps     +15.0 / +6.1 ps
instances                              105,941              105,967
design area (cells, taps, macros)      16,236 um2           16,210 um2
clock at SS (global route)             276.2-348.2 ps       276.2-348.2 ps
=====================================  ===================  ===================

R15's stage ended at +15.0 / +4.0 ps with 107,202 instances and 16,400 um2.
The 40 ps stage is kept (``grt_recover.tcl``), since it ends with hold
met and less area; its results were copied into the build folder and the
stage's stamp written with the make rule's hash. Why the 60 ps stage's
last hold round left -11.3 ps was not examined.

5 ECO skew step
===============

``eco_clock_vt_skew`` (``eco_vt.tcl``) runs in the ECO pass after the
skid step: while the spread of core_clk's arrivals at SS exceeds 74 ps,
the buffer of each pin later than the earliest by more than that goes one
threshold voltage step faster, and the buffer of each pin earlier than
the latest by more than that one step slower, each kept only where the
setup and hold margins of the pass hold through its registers and in the
whole block. A dry pass on R15's routed database (``make eco-dry`` in a
worktree, 4 threads, 10.9 min) read:

.. code-block:: text

   eco:   skew round 1: core_clk at SS from 251.5 to 369.1 ps, spread 117.6 ps
   eco:   skew round 1: 15 late and 704 early buffers, 675 steps kept
   eco:   skew round 2: core_clk at SS from 259.1 to 369.5 ps, spread 110.4 ps
   eco:   skew round 3: core_clk at SS from 259.1 to 358.0 ps, spread 98.9 ps
   eco: skew by clock threshold voltage: 714 clock buffers swapped
   eco hold   setup SS     6.5 ps (TNS      0.0)  hold FF    2.4 ps (scan free    2.4)

On R15's tree the step cannot reach 74 ps, since the late west leaves
are not allowed faster by the margins. The spread of R16's tree is 89.4
ps on the judge.

6 Detailed route and the wide net
=================================

6.1 Detailed route
------------------

The flow's detailed route (``make route``, 8 threads, alone on the
machine, 15:29 to 16:36 on 2026-12-28, after an earlier start that the
end of a session stopped) took 1 h 07 min with a peak of 37.7 GB. The
markers after each pass were 30,810, 3,358, 2,026, 47, 3, 3 and 0. Wire
length is 732,593 um (R15 750,512, R14b 711,696), with 1,060,058 vias.

6.2 A net over the slew limit that threshold voltages cannot mend
-----------------------------------------------------------------

The extraction of the routed database read 60 pins over their slew
limit (at any of the three corners), against 10 on R15. 41 of them are loads of one net,
``net12385``: a BUFx10 SLVT buffer (``place12386``, from placement's
repair) that carries ``gen_plane[2].u_lane.stall`` (through an AND2x6)
to 111 loads, the select inputs of the lane's hold-data muxes (NAND2 and
OA21 pairs), in a box of 24 by 7 um. A probe session on the ECO pass's
database read it so (own liberty set at SS, extraction of the pass):

.. code-block:: text

   net12385: 111 loads, pin capacitance 42.1-73.9 fF, wire capacitance 15.3 fF
   routed: M2 46.5 um, M3 47.8 um, M4 1.2 um; 112 VIA12, 224 VIA23, 8 VIA34
   place12386/Y slew 90.7 ps; _091273_/B 330.5 ps (limit 320.0)

Sign-off reads the same pin at 330.5 ps at SS, 333.9 ps at TT and 352.3
ps at FF (section 8).

The detailed router wired the net pin to pin on M2 and M3, so the far
loads sit behind about 95 um of thin metal and 336 vias. The driver is
already the fastest threshold voltage, and the ECO pass's slew step
(one step faster on the driver) moved each of these pins by 2.6 ps. The
global-route stage had repaired slew on global-route parasitics with a
10% margin (288 ps) and did not see the net as over.

6.3 Split stage (tried, not part of the flow)
---------------------------------------------

``flow/scripts/route_split.tcl`` (``make route-split``, variant
``split``) was written to split such nets on the routed database: each
signal net with more than 16 loads and a load over its limit on the
extraction is cut in two along the longer side of its load box, and a
copy of its buffer, fed from the buffer's input net, drives the far half
from its centre; only the new buffer moves in legalization, and the
changed nets are routed incrementally (the detailed-route and DRT-1231
procedures of ``eco_procs.tcl``). On R16 it read 11 nets with a pin over
the limit and split one:

.. code-block:: text

   split:   net12385: 55 loads stay on place12386, 56 moved to net12385_split_buf at (190.7, 52.3) um, fed from _040757_
   split:   net12385_split_buf legalized at (190.13, 51.84) um
   split: 3 nets changed, 2 wires destroyed: net12385, net12385_split, _040757_

Its detailed route (8 threads, 17:15 to 18:44) swept the whole die in
each pass. It stopped twice with DRT-1231 (a pin without access point)
on scan enable pins that the split had not touched
(``gen_plane[3].u_tag_table.remaining_q[595]``, then
``gen_plane[3].u_lane.tail_addr[20]`` and
``gen_plane[2].u_tag_table.remaining_q[398]``); their nets' wires were
destroyed and the route run again, as the procedure does. The third
attempt ended after its 10 passes with 213 metal spacing markers (173 on
M2, 40 on M1), each on a clock net of the register and clock-gate
branches: 166 against the VDD or VSS rail, the others against a signal
net or a clock gate cell; none is on a net that the stage changed. The
count stayed at 213 for the last seven passes. The stage therefore failed, and its
database is not used: the ECO pass and sign-off read the flow's routed
database (section 7). Why the incremental route moved clock wires onto
the rails was not examined. The stage stays in the tree, outside
``make eco``, ``make signoff`` and CI.

The cause sits before the detailed route: a net of 111 loads that
global-route parasitics read as within the limit. Bounding the fanout of
the global-route stage's design-rule repair (or its slew margin on such
nets) changes that stage and everything after it; run R17 does so with a
bound of 64 loads (run record R17), and had not finished when this record
was written.

7 ECO pass
==========

``make eco`` (8 threads, 16:37 to 16:45, 6.8 minutes for the pass) on
the flow's routed database:

.. code-block:: text

   eco before setup SS   -50.5 ps (TNS   -814.8)  hold FF   -6.9 ps (scan free   -6.9)  slew pins   60  cap pins   0  instances 105967
   eco before core_clk at SS: 18508 registers, mean 289.2 ps, earliest 243.6, latest 326.2
   eco: 4 skid clock cells swapped to a slower threshold voltage
   eco:   skew round 1: core_clk at SS from 248.9 to 326.2 ps, spread 77.3 ps
   eco:   skew round 2: core_clk at SS from 251.8 to 322.2 ps, spread 70.4 ps
   eco: skew by clock threshold voltage: 4 clock buffers swapped
   eco: setup by threshold voltage: 8 cells swapped, 0 endpoints still under 3 ps
   eco: slew by threshold voltage: 11 cells swapped, 41 pins still over
   eco: hold by threshold voltage: 10 cells swapped, 79 endpoints still under 2 ps
   eco: hold by clock threshold voltage: 28 clock buffers swapped, 1 endpoints still under 2 ps
   eco after  setup SS    10.6 ps (TNS      0.0)  hold FF    1.9 ps (scan free    1.9)  slew pins   41  cap pins   0  instances 105967
   eco after  core_clk at SS: 18508 registers, mean 289.9 ps, earliest 252.4, latest 322.4

The worst setup endpoint before the pass,
``gen_plane[2].u_lane.hw_data[10]`` at -52.35 ps, went to +3.69 ps by
threshold voltage; 28 other endpoints under 3 ps were all met. The tree
of section 3 needed only the skew step's second round to come under 74
ps. The 41 pins still over the slew limit are the loads of
``net12385`` (section 6.2).

8 Sign-off and own checks
=========================

``make signoff NUM_CORES=8`` (without ``--record``, since the slew miss
of section 6.2 was known) ran from 18:45 to 19:23 on 2026-12-28 on the
ECO pass of section 7, with nothing else on the machine but a layout
picture in its first minute and the second timing-model check below (19:04
to 19:10). Views, the own checks and the timing-model check ran in
their lanes beside the sign-off run (33.4 minutes, peak 12.5 GB).

.. code-block:: text

   FAIL  rebuilt      0 of 7 items passed, 5 s
   FAIL  electrical   7 of 13 items passed, 286 s
           fail slew/func/SS: 20 pins over; worst _091273_/B 0.3305 ns (at most 0.32), _091438_/B 0.3305 ns (at most 0.32)
           fail slew/func/FF: 41 pins over; worst _091273_/B 0.3523 ns (at most 0.32), _091438_/B 0.3523 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 294 s
   PASS  ir           2 of 2 items passed, 1202 s
   FAIL  clocks       16 of 17 items passed, 1990 s
           fail pending/port_skew/*: nothing fails under the pending row rsj:clocks:port_skew/*: remove the row
   FAIL  goals        8 of 9 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row rsj:goals:cell_area_um2: remove the row
   OPEN  record       26 of 27 items passed, 0 s
           fail wire_length_um: 7.3259e+05, recorded as 7.117e+05 (within 1.42e+04)
   SIGNOFF FAIL rsj (not signed off): 26 passed; failed: clocks, electrical, rebuilt, goals; open: record; not applicable: antenna, levels, faults

Read check by check:

- ``electrical`` is the one miss of the layout: the loads of
  ``net12385`` (section 6.2), 20 pins at SS, 21 at TT and 41 at FF, in
  both modes. It stands in ``signoff/pending``.
- ``clocks`` and ``goals`` fail only on pending rows that no longer
  fail: the port skew of core_clk is 34.4 ps at SS (at most 55.6; R15
  71.3) and the cell area 13,823 um2 (goal at most 13,943; R15 14,013.5).
  The rows were removed after this run.
- ``rebuilt`` compared the committed views, which were R15's; ``make
  views-update`` copied R16's, and ``signoff run --only lock,rebuilt``
  then passed 7 of 7. ``make check-timing-model`` failed in its lane on
  the same old views (SS, 18,005 of 19,136 arcs over) and passed on
  R16's when run again after the update (ended 19:10, 19,136 arcs at each
  corner).
- ``record`` stays open: ``runs/signoff.csv`` keeps R14b's figures. The
  excepted endpoints are 300 again (R15 408), the bridge's 27 of record
  R15, section 4.5 gone.

Figures of the run: setup +9.9 ps at SS (``pl2_req_ready`` to
``u_splitter.gen_request[2].plane_head_q[21]``), hold +1.9 ps at FF in
both modes (``gen_plane[0].u_lane.gen_skid[1].data_q[86]`` to
``j0_data``), power 117.41 mW at the virus window (goal at most 118.1),
cell area 13,823 um2, wire 732,590 um, IR drop at the virus power VDD
1.60% (11.17 mV) and VSS 1.84% (12.86 mV) against 2.4%, DRC on 68 of 338
windows with 243,493 markers in 17 rule families not judged, LVS,
gate-level bench (24 of 24), equivalence, RTL check, line and branch
coverage 99.0% and 98.4%, mutants 27 of 30 and 20 of 20.

Own checks, all passing: ``check_floorplan.py`` (utilization 52.1%,
cells and taps 13,962 um2; SLVT 17.1% of 100,674 cells; 16 chains of
1,156 to 1,157 flops and 2 of 41), ``check_clock_tree.tcl`` (below),
scan flush, four-state reset run, ``check-bridge-reset``, the sustained
IR map (99.93 mW, VDD 1.53%, VSS 1.74%), and the timing-model check on
R16's views as above.

.. code-block:: text

   corner   mode   clock           pins   ins/ps  skew/ps  slew/ps  verdict
   slow     func   core_clk       18524    322.4     70.0        -  pass
   fast     func   core_clk       18524    236.2     64.4        -  pass
   typical  func   core_clk       18524    263.3     63.5     45.0  pass
   check_clock_tree: PASS

R15 read 369.1 ps and 117.6 ps at SS. The final netlist has 4,454 HB
delay cells (2,779 HB1xp67 and 1,675 HB4xp67; R15 4,983).
``scripts/power_units.py --more-than virus sustained`` on this run's
per-instance power fails on 3 of 27 units (R14b 5): the clock tree
(14.900 against 14.903 mW) and both reset synchronizers, by under 3 uW.

The layout picture is ``runs/images/r16_layout.png``; the IR maps are
``runs/images/r16_ir_virus_vdd.png``, ``r16_ir_virus_vss.png``,
``r16_ir_sustained_vdd.png`` and ``r16_ir_sustained_vss.png``.

9 Not done and weaknesses
=========================

- The present RTL is not signed off: ``electrical`` fails on one net's
  slew (section 6.2). The mends that remain are a routed ECO that
  completes (the split stage's incremental route did not) or a global-route
  stage that bounds such nets, and a new detailed route; run R17 is the
  second, started and not finished here.
- The split stage's route moved clock wires of untouched nets onto the
  rails and stopped twice on pins without access point; the cause inside
  the router was not examined.
- The placement stage's last copy and two stamps were completed by hand
  (section 2 and 4); the build therefore did not come from one
  uninterrupted ``make``. A clean ``make release`` has not run on this
  flow.
- Why the 60 ps global-route stage left -11.3 ps of hold was not
  examined (section 4).
