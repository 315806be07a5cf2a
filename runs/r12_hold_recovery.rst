..
   ==========================================================================
   r12_hold_recovery.rst: run R12, hold-buffer recovery in the ECO stage
   ==========================================================================

====================================================
R12: Hold-buffer recovery and a second ECO pass
====================================================

1 Changes and purpose
=====================

R11 left the cells at 14,616 um2, or 54.2% of the core with the macros,
against the 54.0% bar of ``check_floorplan.py``. R12 recovers area from the
hold repair of the flow. On R11's extracted layout 6,841 cells carried the
hold repair's names (all BUFx2, 499 um2), and 2,219 of them had more than
20 ps of hold slack through their output at FF. They were placed against
the estimated wires of global routing and the clock tree of that time.

The ECO stage (commits f733100 and 0c1ea1a) now removes each hold buffer
whose output has more than 15 ps of hold slack at FF, where the slack less
the buffer's own delay stays at least 5 ps. The buffers with the most slack
go first, and the slack is read again after each removal, so that a chain
loses no more than it can spare. Setup, slew and hold repair then run as in
R11. The stage ran on R09's routed database at 8 threads, from 18:52.
Beside that first attempt (section 2.1) ran the bench builds and runs of
the virus-run rework (18:53 to 19:05) and an OpenROAD session that tried
the removal on R09's database (18:59 to 19:07, ``build/eco_dev/live13``).

2 First pass
============

2.1 Removal during the incremental global route
-----------------------------------------------

The first attempt removed the buffers after ``global_route
-start_incremental``. It stopped at the third buffer:

.. code-block:: text

   [INFO RSZ-0026] Removed 3 buffers.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental global route keeps the merged net's old route, which does
not reach the pins that the removal moved onto it. The removal now runs
before the incremental route starts, the merged nets lose their wires, and
one pin of each is reconnected once the route has started, so that the
route takes them as changed (commit 0c1ea1a). A session on R09's database
removed 1,408 buffers this way without an error.

2.2 Result
----------

The stage ended at 20:25 (81.0 min, peak 40.3 GB), with no other run
beside it in the build logs (``build/eco_r12.log``). Its lines:

.. code-block:: text

   eco swapped   setup SS    -3.5 ps (TNS     -7.2)  hold FF   -4.1 ps  slew pins    6  cap pins   0  instances 107276
   eco: 1508 of 3886 hold buffers with over 15 ps of hold slack removed
   eco recovered setup SS    -2.8 ps (TNS     -3.7)  hold FF  -21.1 ps  slew pins    6  cap pins   0  instances 105768
   [INFO RSZ-0051] Resized 25 instances: 2 up, 0 up match, 0 down, 23 VT
   [INFO RSZ-0032] Inserted 160 hold buffers.
   eco repaired  setup SS    15.1 ps (TNS      0.0)  hold FF    1.0 ps  slew pins    0  cap pins   0  instances 105930
   eco: 1812 nets changed, 147 wires destroyed
   eco after     setup SS    14.5 ps (TNS      0.0)  hold FF  -24.8 ps  slew pins    0  cap pins   0  instances 105930
   Design area 16755 um^2 54% utilization.

Detailed routing took 1 h 07 min (2,833, 329, 260, 1 and 0 markers after
each pass), about as long as R11's with 273 changed nets, because its first
two passes sweep the whole die either way. Neither route had another run
beside it in the build logs.

The cells fell to 14,508 um2 (53.8% of the core), and setup held. Hold,
however, read +1.0 ps in the session and -24.8 ps on the extraction, with
43 endpoints and -340 ps in all (``finish_records.tcl`` on the final
report's extraction). Every failing endpoint but a few skid inputs of
plane 2 is a data pin of parent store macros 2 and 3, whose hold time is
50 ps:

.. code-block:: text

   u_parent_store.u_word_3.u_macro/wdata_in[7] (fakeregfile_128x64)  281.98  257.21  -24.77 (VIOLATED)
   u_parent_store.u_word_3.u_macro/wdata_in[5] (fakeregfile_128x64)  281.98  258.55  -23.44 (VIOLATED)
   u_parent_store.u_word_2.u_macro/wdata_in[25] (fakeregfile_128x64)  282.01  259.02  -22.99 (VIOLATED)
   gen_plane[2].u_lane.gen_skid[1].data_q[84]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  209.58  199.22  -10.36 (VIOLATED)

These paths run from the intake's skid registers to the parent store, a
long way across the die. Once their buffers were removed and their nets
reconnected, the session timed the merged nets on global-route parasitics,
and hold repair saw nothing to mend there; the extraction found the paths
up to 26 ps faster. Which part of the estimate differed (wire length,
layer or coupling) was not examined.

3 Second pass
=============

The stage now runs in two passes (commit cd2f6ce). The second pass
(``make eco-hold``, variant ``eco_hold``) takes the first pass's final
database and its extraction, and repairs slew, setup and hold as before,
with no skid swap and no removal. Its results are what sign-off, the views
and the own checks read.

.. code-block:: text

   eco swapped   setup SS    14.5 ps (TNS      0.0)  hold FF  -24.8 ps  slew pins    0  cap pins   0  instances 105930
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 55 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 77 hold buffers.
   eco repaired  setup SS    15.5 ps (TNS      0.0)  hold FF    1.0 ps  slew pins    0  cap pins   0  instances 106007
   eco: 156 nets changed, 0 wires destroyed

The pass ran from 20:34 to 21:51 (76.5 min, peak 40.3 GB). Detailed
routing took 1 h 04 min (341, 170, 170 and 0 markers), 0 antenna
violations. Until 20:44 the first pass's ORFS final report, GDS and records
sessions ran beside the pass, then the bench runs for the IR maps (20:45)
and Python runs for ``scripts/power_units.py`` (20:48 to 20:55); its
detailed routing (20:43 to 21:47) had only these short runs beside it,
all ended by 20:55 (``build/eco_r12b.log``). On its own extraction:

.. code-block:: text

   eco after     setup SS    15.5 ps (TNS      0.0)  hold FF    0.1 ps  slew pins    0  cap pins   0  instances 106007
   eco after     core_clk at SS: 18504 registers, mean 281.7 ps, earliest 245.3, latest 317.1
   Design area 16761 um^2 54% utilization.

``finish_records.tcl`` on the final report's extraction, with the sign-off
mode constraints at each corner:

.. code-block:: text

   eco-hold FF func  hold  WNS     0.1 ps  TNS        0.0 ps
   eco-hold SS func  setup WNS    15.5 ps  TNS        0.0 ps
   eco-hold cells 105999, cell area 14513 um2

To gain time, the ORFS final report of this pass was stopped once it had
written its 6_final files (database, DEF, netlist and extraction), and the
GDS step was run on them; its metrics and report files were not written.
A clean ``make eco-hold`` runs the whole report.

4 Sign-off
==========

Sign-off read the second pass's database with ``signoff run
signoff/rsj.toml -j 8 --record`` from 22:09 to 23:01 (commit 6c81157's
tree, with ``signoff/pending`` empty and ``patience = 6``), beside the own
checks and the timing-model check of section 5 (to 22:29) and the drawing
of the virus map (22:38). It ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  electrical   13 of 13 items passed, 592 s
   PASS  slack        36 of 36 items passed, 600 s
   PASS  power        4 of 4 items passed, 856 s
   PASS  rtl          6 of 6 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1182 s
   PASS  gatesim      24 of 24 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  exceptions   3 of 3 items passed, 3054 s
   PASS  clocks       16 of 16 items passed, 3056 s
   PASS  constrained  19 of 19 items passed, 3056 s
   PASS  sdc          23 of 23 items passed, 3066 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsj: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slacks (``timing/*/*/sta.tsv``) are setup +15.5 ps at SS and
hold +0.1 ps (0.000128 ns) at FF in ``func``, and hold +0.1 ps at FF in
``shift``. Sign-off's ir read VDD 1.90% (13.31 mV) and VSS 1.43%
(10.03 mV) at the virus power of 121.8 mW, the worst points at hold buffer
``hold19516`` and on plane 3's scoreboard macro. The BIST run on the final
netlist (``gatesim/final/run.test=bist.ones.log``) reads ``BIST register
after the test: 00000002`` and ``BENCH PASS``; the run with the planted
stuck bit reads ``00004006``, reported as expected. The mutants check
named 7 survivors (4 of 30 and 3 of 20 in control), the same count as
before.

The timing audits, which had not ended on R09 and R10, took about 41
minutes (22:20 to 23:01, when the clocks, constrained and sdc checks
reported), beside the scan flush and four-state runs (to 22:29), the rest
of the sign-off run's checks and the virus map. The estimate
of 4.6 hours in record R10 was wrong, as its section 4 now says.

Each IR map shows one rail at one workload. Its title names the run, the
workload, the rail and the power, its scale reads in mV and in percent of
0.7 V up to the 2.4% limit, and it marks that rail's bump points, the die,
the eight macros and the worst point with its value. The four maps were
drawn again from the existing voltage files (``make ir-map-virus`` and
``make ir-map-sustained``), without running either analysis again.

.. image:: images/r12_ir_virus_vdd.png
   :alt: R12 sign-off run, virus workload, VDD drop map

.. image:: images/r12_ir_virus_vss.png
   :alt: R12 sign-off run, virus workload, VSS rise map

The release run (``--release``) started at 23:07 in
``build/signoff/release``, with no other run beside it in the build logs,
and ended at 00:11 with SIGNOFF FAIL on the
faults check alone (6 of 7): the clean run of the clock-tree fault reads
R09's clock-tree database, whose skew (90.9 ps at SS) fails
``check_clock_tree.tcl`` unplanted. Commit 98a9e00 plants that fault in
the final database, and the repeated release run (00:18 to 01:37, beside
only the hand check of the planted fault until 00:26) ended
SIGNOFF PASS with 31 checks passed, faults 7 of 7 and record 27 of 27.
The record of Release 1.0 gives both runs.

5 Own checks
============

Every own check of ``make signoff`` passed on the second pass's database,
run beside the sign-off run in two lanes from 22:08: ``check_floorplan.py``,
``check_clock_tree.tcl``, the scan flush and the four-state run one after
another (to 22:29), and the timing-model check at three corners (to
22:20):

.. code-block:: text

   PASS  utilization            53.9% (cells and taps 14513 um2, macros 2247 um2), at most 54.0%
   PASS  threshold/slvt         8.1% of 100714 cells are SLVT, at most 28.0%
   check_floorplan: PASS (0 rules failed) on build/flow/results/asap7/rsj/eco_hold/6_final.odb
   slow     func   core_clk       18520    317.9     72.7        -  pass
   typical  func   core_clk       18520    258.6     63.4     40.9  pass
   fast     func   core_clk       18520    235.4     67.5        -  pass
   check_clock_tree: PASS
   PASS: 18 of 18 chains flushed bit-exactly
   PASS: 16 of 16 control outputs known by the deadline
   SS       9568      0     0.000  hw2_ready/setup/fall                     pass (224 s)
   TT       9568      0    -0.000  hw3_ready/setup/rise                     pass (233 s)
   FF       9568      0     0.000  ahb_hready/setup/fall                    pass (228 s)
   check_timing_model: PASS

The sustained IR maps (``make ir-sustained``) read VDD 1.79% (12.53 mV)
and VSS 1.32% (9.22 mV) at 103.38 mW, and ``make ir-map-virus`` drew the
virus maps from sign-off's ir output. The views were rebuilt from this
database before the sign-off run (``make views``, ``make
views-update``).

.. image:: images/r12_ir_sustained_vdd.png
   :alt: R12 own analysis, sustained workload, VDD drop map

.. image:: images/r12_ir_sustained_vss.png
   :alt: R12 own analysis, sustained workload, VSS rise map

The virus run was changed before this round (commit cd64a25): AHB register
traffic throughout its window and the second tag of each plane pair two
cycles later. Read by one method (the own analysis of both runs, by unit
with ``scripts/power_units.py``), the virus run draws 121.22 mW against
103.38 mW, more in every data-path unit, the registers (0.655 against
0.595 mW) and the AHB bridge (0.135 against 0.105 mW), the same in the
clock tree (16.912 mW), the parent store (27.916 mW) and the synchronizers,
and less in the top-level glue (4.58 against 4.73 uW). The script's
``--more-than virus sustained`` fails on those 5 of 27 units.

.. image:: images/r12_layout.png
   :alt: R12 routed layout, cells coloured by unit

6 Figures before and after
==========================

The following table compares R11 with R12. The stage figures are read on
each pass's own extraction; the rest are sign-off's or the own checks'.

========================================  ================  ================
Figure                                    R11               R12
========================================  ================  ================
Setup at SS, ``func`` (ps)                +13.8 (records)   +15.5 (sign-off)
Hold at FF (ps)                           +0.7 (records)    +0.1 (sign-off)
Cell area with taps (um2)                 14,616            14,513
Utilization (``check_floorplan.py``)      54.2%, fails      53.9%, passes
Hold buffers in the final netlist         6,841             5,437
ECO routing                               1 h 09 min        1 h 07 + 1 h 04
Sign-off verdict                          not run           SIGNOFF PASS
Static IR, virus (sign-off, VDD / VSS)    not run           1.90% / 1.43%
Static IR, sustained (own, VDD / VSS)     not run           1.79% / 1.32%
========================================  ================  ================

Of the ECO routing times, R11's and R12's first had no other run beside
them in the build logs, and R12's second had only the short runs of
section 3 beside it, in its first 12 minutes.

7 Not checked
=============

- ``make signoff`` did not run as one command: its steps ran by hand in
  its order on the cached build, and the second pass's ORFS final report
  was cut short after writing its final files (section 3).
- Why the global-route parasitics of the merged nets read the parent store
  paths up to 26 ps slower than the extraction was not examined; the
  second pass exists because of it, and costs another hour of routing.
- Hold ends at +0.1 ps at FF. A larger hold margin costs buffers against
  the utilization bar (53.9% against 54.0%).
- The virus run is not above the sustained run in the clock tree, the
  parent store, the synchronizers and the top-level glue (section 5).
- The virus map's worst points were read from the map and the sign-off
  voltage files, not from a separate report.
