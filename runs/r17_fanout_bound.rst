..
   ==========================================================================
   r17_fanout_bound.rst: run R17, a fanout bound at the global-route stage
   ==========================================================================

=================================================
R17: Fanout Bound at the Global-Route Stage
=================================================

1 Purpose
=========

Run R16's one sign-off miss is the slew of one net's 41 loads: a BUFx10
with 111 loads that global-route parasitics read within the limit and
that the detailed router wired pin to pin on M2 and M3 (run record R16,
section 6.2). The global-route stage now bounds the fanout of its
design-rule repair at 64 loads (``max_fanout`` in
``flow/scripts/grt_recover.tcl``), so that such nets are buffered before
the one detailed route; on R16's global-route database 117 signal nets
had more than 64 loads, and 726 more than 32. Run R17 reruns the flow
from R16's clock tree (placement, tree and their stamps unchanged) with
that stage, at 8 threads in the build cache.

2 Global route
==============

The global-route stage (``make route``, 8 threads, 19:28 to 20:03 on
2026-12-28, alone on the machine) made the same swaps as R16's up to its
repair rounds. The bound then showed in the first round's design-rule
repair, from the stage's log:

.. code-block:: text

   [INFO RSZ-0034] Found 132 slew violations.
   [INFO RSZ-0035] Found 117 fanout violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 612 buffers in 247 nets.
   eco round1 setup SS   -10.8 ps (TNS    -40.9)  hold FF    2.2 ps (scan free    2.2)  slew pins   23  cap pins   0  instances 106296
   eco round2 setup SS    15.6 ps (TNS      0.0)  hold FF    8.0 ps (scan free    8.0)  slew pins    0  cap pins   0  instances 106344
   eco repaired core_clk at SS: 18508 registers, mean 316.1 ps, earliest 276.2, latest 348.2
   recover: done in 29.2 min, peak memory 4.2 GB

The stage ended at setup +15.6 ps and hold +8.0 ps on its parasitics
(R16 +15.0 and +6.1), with 106,344 instances (R16 105,967) and 16,292 um2
of design area with the macros (R16 16,210), so about 82 um2 more cells.

3 Detailed route
================

The first start of the detailed route (20:03) was stopped by the end of a
session in its third pass. ``make route NUM_CORES=8`` then ran again from
the same global-route database (the stamps of synthesis to global route
unchanged), alone on the machine but for ``make model`` (4 threads, about
one minute) and a package install, from 21:27 to 22:32 on 2026-12-28:
1 h 04 min for the stage, a peak of 37.6 GB. The markers after each pass
were 30,117, 3,213, 1,731, 36, 6, 5, 5 and 0. Wire length is 735,909 um
(R16 732,593), with 1,064,223 vias (R16 1,060,058).

4 ECO pass
==========

4.1 First pass
--------------

``make eco NUM_CORES=8`` (22:33 to 22:41, 7.4 minutes for the pass, peak
5.4 GB, alone on the machine) on the routed database:

.. code-block:: text

   eco before setup SS     6.1 ps (TNS      0.0)  hold FF   -7.8 ps (scan free   -7.8)  slew pins   22  cap pins   0  instances 106344
   eco before core_clk at SS: 18508 registers, mean 288.2 ps, earliest 242.9, latest 323.4
   eco: 4 skid clock cells swapped to a slower threshold voltage
   eco:   skew round 1: core_clk at SS from 248.5 to 323.4 ps, spread 75.0 ps
   eco:   skew round 2: core_clk at SS from 251.4 to 322.5 ps, spread 71.1 ps
   eco: setup by threshold voltage: 0 cells swapped, 0 endpoints still under 3 ps
   eco: slew by threshold voltage: 11 cells swapped, 0 pins still over
   eco: hold by threshold voltage: 6 cells swapped, 80 endpoints still under 2 ps
   eco: hold by clock threshold voltage: 28 clock buffers swapped, 2 endpoints still under 2 ps
   eco after  setup SS     6.1 ps (TNS      0.0)  hold FF    0.5 ps (scan free    0.5)  slew pins    0  cap pins   0  instances 106344

The routed database read +6.1 ps of setup before the pass (R16 -50.5 ps,
whose worst endpoint ``gen_plane[2].u_lane.hw_data[10]`` lay behind the
wide net of record R16, section 6.2). The 22 pins over their slew limit
(up to 376.7 ps: register inputs of ``gen_plane[3].u_lane`` and
``gen_plane[1].u_lane``, two input buffers and two hold buffers) each came
under it by one threshold-voltage step on their driver, none above
301.1 ps. The pass's hold step reported
``u_parent_store.u_word_3.u_macro/wdata_in[59]`` at 0.80 ps when it left
it, but the pass ended at 0.5 ps of hold.

4.2 Sign-off of the first pass: the hold goal
---------------------------------------------

``make signoff NUM_CORES=8 RSJ_SIGNOFF_FLAGS=--record`` on the first pass
(23:23 to 00:01, with a layout picture in its first minute) passed every
check of the layout, ``electrical`` included (no pin over a limit), and
failed on bookkeeping and on one goal:

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed, 8 s
   FAIL  electrical   13 of 14 items passed, 342 s
           fail pending/slew/*: nothing fails under the pending row rsj:electrical:slew/*: remove the row
   FAIL  goals        7 of 8 items passed, 0 s
           fail hold_slack_ns: 0.000518 (at least 0.001)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rsj:record:*: remove the row
   SIGNOFF FAIL rsj (not signed off): 27 passed; failed: electrical, rebuilt, goals, record; not applicable: antenna, levels, faults

The hold path at FF runs from ``u_intake.gen_skid[0].data_q[251]``
through an inverter, two AO21x1 and the hold buffer ``hold20357`` into
``wdata_in[59]`` of the register file ``u_parent_store.u_word_3``, every
cell already RVT, with the macro's clock buffer already SLVT. A probe
session on the pass's database (not part of the flow) read the causes:

- The register file input is reached through the same hold buffer from
  ``u_intake.gen_skid[1].data_q[251]`` too. The pass's clock step moved
  only the launching register of the earliest path, and two levels of its
  clock buffers; once it had moved one skid entry's clock, the other
  entry's path limited the endpoint.
- The step reads each endpoint once, in order. A swap made for a later
  endpoint left this one at 0.5 ps after the step had read it at 0.80 ps.
- One step slower on ``clkbuf_1_0__f_u_intake.gen_skid[0].gated_clk``
  (SLVT to LVT) brought the endpoint to 1.99 ps, with the setup of the
  paths that its registers start at 496 ps and the hold of those that they
  capture at 8.1 ps.

4.3 The clock step of the pass, mended
--------------------------------------

``eco_clock_vt_hold`` (``flow/scripts/eco_vt.tcl``) now takes, in each of
up to four rounds, the distinct launching registers of an endpoint's
earliest paths in order (``eco_launch_registers``), and the rounds go on
while they gain; ``eco.tcl`` finds the endpoints under the 2 ps target
again after the step and gives them a second round. The guards of each
swap are unchanged. The pass, run again (01:15 to 01:23 on 2026-12-29,
8.3 minutes, alone on the machine), made the same swaps up to the clock
step and then:

.. code-block:: text

   eco: hold by clock threshold voltage: 27 clock buffers swapped, 1 endpoints still under 2 ps
   eco: second clock round on 1 endpoints under 2 ps of hold
   eco:   clock for hold u_parent_store.u_word_3.u_macro/wdata_in[59] 0.52 to 3.68 ps
   eco: hold by clock threshold voltage: 1 clock buffers swapped, 0 endpoints still under 2 ps
   eco after  setup SS     6.1 ps (TNS      0.0)  hold FF    2.0 ps (scan free    2.0)  slew pins    0  cap pins   0  instances 106344
   eco after  core_clk at SS: 18508 registers, mean 289.0 ps, earliest 251.7, latest 322.5

An intermediate run with the rounds but without the second round ended
as the first pass (0.86 ps read by the step, 0.5 ps at its end).

5 Sign-off and own checks
=========================

``make views-update`` renewed the committed views from the pass of
section 4.3 (4 minutes). ``make signoff NUM_CORES=8
RSJ_SIGNOFF_FLAGS=--record`` then ran from 01:32 to 02:43 on 2026-12-29
on the tree of commit 02f7e80 (the pass of section 4.3, the renewed views,
the pending rows for slew and the record removed), with a layout picture
in its first minute and nothing else on the machine. The sign-off run
took 46 minutes beside the views, own checks and timing-model lanes:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  frozen       4 of 4 items passed, 331 s
   PASS  electrical   13 of 13 items passed, 349 s
   PASS  slack        36 of 36 items passed, 361 s
   PASS  ir           2 of 2 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  clocks       16 of 16 items passed, 2756 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rsj: 30 passed; not applicable: antenna, levels, faults, record

The run renewed ``runs/signoff.csv`` (``--record``). Figures of the run:
setup +6.1 ps at SS in ``func`` (+413.3 ps in ``shift``), hold +2.0 ps at
FF in both modes, power 117.60 mW at the virus window (goal at most 118.1;
clock 14.89, flops 26.31, macros 56.29, logic 20.12 mW), cell area
13,905 um2 (goal at most 13,943), 101,567 placed cells, wire 735,909 um
with 1,064,223 vias, port skew of core_clk 33.5 ps, clock slew 40.0 ps,
excepted endpoints 300, IR drop at the virus power VDD 1.60% (11.18 mV)
and VSS 1.83% (12.80 mV) against 2.4%, DRC on 68 of 338 windows with
244,225 markers in 17 rule families not judged, LVS, gate-level bench
(24 of 24), equivalence and RTL check, line and branch coverage 99.0% and
98.4%, mutants 27 of 30 and 20 of 20 (survivors 7, 17 and 28, as before).

Own checks, all passing: ``check_floorplan.py`` (utilization 52.4%,
cells and taps 14,045 um2; SLVT 17.5% of 101,051 cells; 16 chains of
1,156 to 1,157 flops and 2 of 41), ``check_clock_tree.tcl`` (below), scan
flush, four-state reset run, ``check-bridge-reset``, the timing-model
check on the renewed views, and the sustained IR map (100.01 mW, VDD
1.53%, VSS 1.73%).

.. code-block:: text

   corner   mode   clock           pins   ins/ps  skew/ps  slew/ps  verdict
   slow     func   core_clk       18524    322.5     70.8        -  pass
   slow     shift  core_clk        7468    322.5     41.2        -  pass
   fast     func   core_clk       18524    235.1     63.1        -  pass
   typical  func   core_clk       18524    263.5     63.6     40.6  pass
   typical  func   fabric_clk        82     48.2      1.7     12.3  pass
   check_clock_tree: PASS

The final netlist has 4,464 HB delay cells (2,783 HB1xp67 and 1,681
HB4xp67; R16 4,454). ``scripts/power_units.py --more-than virus
sustained`` on the run's per-instance power fails on 3 of 27 units, as on
R16: the clock tree (14.890 against 14.893 mW) and both reset
synchronizers, by under 3 uW.

The layout picture is ``runs/images/r17_layout.png``; the IR maps are
``runs/images/r17_ir_virus_vdd.png``, ``r17_ir_virus_vss.png``,
``r17_ir_sustained_vdd.png`` and ``r17_ir_sustained_vss.png``.

6 Not done and weaknesses
=========================

- R17's own build ran in the working tree from the build cache across two
  sessions (placement and tree of R16, a detailed route restarted after a
  session ended). Section 7 rebuilds it from a fresh clone with ``make
  eco`` and ``make signoff``. ``make release``, which adds the release
  bars and the eight planted faults, has not run on this flow.
- Hold at FF is +2.0 ps, set by the ECO pass's 2 ps target; the
  register-file input of section 4.2 reads 3.7 ps on the pass's
  extraction. Why the pass's step read 0.86 ps for it while the pass ended
  at 0.5 ps was not examined beyond the second round that mends it.
- The fanout bound of 64 was not compared with other bounds; the cell area
  rose by about 82 um2 against R16 and stays under the goal by 38 um2.

7 Rebuild from a fresh clone
============================

R17 was built again on 2026-12-29 from a fresh clone with an empty build
folder, on a machine whose embedded Python had no matplotlib. ``make eco
NUM_CORES=8`` ran on the tree of commit 66b6ef1 from 14:31 to 17:06
(2 h 35 min). The clone was then brought to commit e7d4a53, whose changes
touch no stage input, and ``make signoff NUM_CORES=8`` ran from 17:07 to
17:54 (47 min). Its first step, ``make tools``, installed matplotlib
3.11.2, and every stage up to the ECO pass read its inputs as unchanged.
CI ran beside the clock tree stage (14:52 to 15:02), and nothing else ran
during the route or ``make signoff``. The following table gives the stage
times from the ORFS step logs.

==========================  ==============  ===========  ================
Stage                       Span            Wall time    Peak memory
==========================  ==============  ===========  ================
Synthesis to placement      14:31 to 14:52  21 min       2.1 GB
Clock tree                  14:52 to 15:02  9 min 40 s   2.7 GB
Global route                15:02 to 15:40  37 min 54 s  4.4 GB
Detailed route and fill     15:40 to 16:56  1 h 15 min   38.1 GB
ECO pass, GDS and records   16:56 to 17:06  10 min       5.3 GB (pass)
``make signoff``            17:07 to 17:54  47 min 21 s  12.6 GB (lanes)
==========================  ==============  ===========  ================

The detailed route took 11 minutes longer than R17's own (1 h 04 min)
with the same markers after each pass (30,117, 3,213, 1,731 and so on to
0). The cause was not examined.

Every stage figure matched R17's: global route at setup +15.6 ps and hold
+8.0 ps with 106,344 instances, the ECO pass at +6.1 ps and +2.0 ps with
no slew pin. All ten steps of ``make signoff`` passed, the virus IR map
and the sustained IR map among them:

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rsj: 30 passed; not applicable: lock, antenna, levels, faults
   signoff-step PASS: make --no-print-directory ir-map-virus
   signoff-step PASS: make --no-print-directory ir-sustained

The sign-off figures equal those of section 5: setup +6.132 ps at SS,
hold +2.019 ps at FF, power 117.60 mW, cell area 13,905.5 um2, 101,567
placed cells, wire 735,909 um with 1,064,223 vias, IR drop VDD 1.60% and
VSS 1.83%, and the sustained map at 100.01 mW with VDD 1.53% and VSS
1.73%. The record check compared the run with ``runs/signoff.csv`` and
passed 27 of 27. The lock check found nothing to compare in the clone
and read not applicable. ``signoff lock`` passes in the working tree.

