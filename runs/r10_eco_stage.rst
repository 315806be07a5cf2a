..
   ==========================================================================
   r10_eco_stage.rst: run R10, the ECO stage on R09's routed database
   ==========================================================================

=========================================
R10: ECO stage on R09's routed database
=========================================

1 Changes and purpose
=====================

R10 is the first run of the ECO stage (``make eco``, ``flow/scripts/eco.tcl``)
on a routed layout: R09's 6_final database (flow inputs of commit 117dcbe,
RTL of commit 486bec8), at 8 threads. It repairs what R09's sign-off run
left open, in the session that reads the flow's extraction of the routed
wires at both corners:

- setup -3.5 ps at SS on 3 endpoints (repair in ``func`` to a 10 ps
  margin);
- hold -3.8 ps at FF on plane 2's skid to J0 paths (repair to a 1 ps
  margin, with the scan controls free);
- 6 pins over the 0.32 ns slew limit at SS (repair_design to 90% of the
  limits);
- the skid registers of plane 1, which captured 59.4 ps before the mean
  clock arrival at SS. Sign-off's clocks check allows registers on port
  paths 5% of the period (55.6 ps) from the mean, and the spread of
  arrivals (96.6 ps) broke ``check_clock_tree.tcl``'s 80 ps.

Changed and new cells are legalized with every other cell locked, the
wires of every net whose pins changed are destroyed, and global and
detailed routing run incrementally. Antenna check, fill, the ORFS final
report and GDS follow, in the ``eco`` variant that sign-off reads.

2 Three attempts
================

2.1 Margins of R09's plan
-------------------------

The first attempt (commit a558f14's settings, hold margin 5 ps) repaired
setup with 10 cells resized (one up, nine to a faster threshold voltage),
slew with 3 resized and 2 buffers, and hold with 795 buffers. About 100 of
them brought hold to zero; the rest went to the 5 ps margin, and about 350
went in while one scan input
(``gen_plane[0].u_lane.gen_skid[0].data_q[51]`` SI) stayed at 3.077 ps. A
hold buffer's new net has no parasitics in the session, so the path through
it loses the wire that the buffer takes over, and the repair gains little
where that wire is long.

Detailed routing reads the guides of all 104,294 nets and runs its first
pass over the whole die: 30% after 13 minutes, at 38.8 GB. The attempt was
stopped there, since its result would still fail sign-off's clocks check
on plane 1's skid registers. Short timing sessions on R09's database
(12:43 to 12:57, ``build/ana_skew``) ran beside it, and the skid test of
section 2.3 started at 13:00 (``build/eco_dev/skidtest.log``).

2.2 A delay cell ahead of plane 1's skid gates
----------------------------------------------

The second attempt put a BUFx12f (the fastest buffer: 19.2 ps at SS ahead
of the two gates, against 29.1 ps for a BUFx2) between the centre feed
``clk_gate_10`` and plane 1's skid gates, placed at the gates. The new
net from the feed to the cell has no parasitics either, and the session
lost the feed's 20 ps of wire to the gates: it read plane 1's skid clocks
earlier than before, found 536 hold endpoints down to -8.05 ps on plane 1's
J0 registers, and added 669 hold buffers for paths that were not failing.
It was stopped before routing.

2.3 Threshold voltage of the skid clock cells
---------------------------------------------

The stage that ran (``eco_skid_delay`` in ``flow/scripts/eco_procs.tcl``)
makes an early skid later by swapping its gate, then the first buffer after
the gate, from SLVT to LVT and then to RVT, one step a round, until its
earliest register leads the mean arrival by at most 40 ps at SS. A swap
keeps the footprint and the pins, so the extracted parasitics stay valid
and no wire is rerouted. Measured on R09's database, one gate pair of plane
1 moved by 7.3 ps at LVT and 21.4 ps at RVT.

.. code-block:: text

   eco before core_clk at SS: 18504 registers, mean 280.7 ps, earliest 221.3, latest 317.0
   eco: gen_plane[1].u_lane.gen_skid[0] leads the mean (280.7 ps) by 57.7 ps at SS: its gate to L
   eco: gen_plane[1].u_lane.gen_skid[1] leads the mean (280.7 ps) by 59.4 ps at SS: its gate to L
   eco: gen_plane[2].u_lane.gen_skid[1] leads the mean (280.7 ps) by 41.8 ps at SS: its gate to L
   eco: gen_plane[1].u_lane.gen_skid[0] leads the mean (280.7 ps) by 50.5 ps at SS: its first buffers to L
   eco: gen_plane[1].u_lane.gen_skid[1] leads the mean (280.7 ps) by 52.1 ps at SS: its first buffers to L
   eco: gen_plane[1].u_lane.gen_skid[0] leads the mean (280.7 ps) by 47.0 ps at SS: its gate to R
   eco: gen_plane[1].u_lane.gen_skid[1] leads the mean (280.7 ps) by 48.7 ps at SS: its gate to R
   eco: 5 skid clock cells swapped to a slower threshold voltage

In a test session on the same database, the ten skids' earliest registers
then stood between 245.3 and 248.5 ps at SS, and 134 hold endpoints were
under 1 ps (worst -4.07 ps). The repairs that followed:

.. code-block:: text

   repair_design:  3 instances resized, 2 buffers inserted in 12 nets
   repair_timing -setup (func, 10 ps margin): 12 endpoints, 10 resized (1 up, 9 VT), WNS -3.460 -> +10.030 ps
   repair_timing -hold (1 ps margin): 134 endpoints, 136 hold buffers, WNS -4.073 -> +1.004 ps

The hold repair passed through one scan input at -0.725 ps
(``gen_plane[2].u_lane.gen_skid[1].data_q[14]`` SI) for about 30 passes
before it cleared.

3 Legalization and routing
==========================

Legalization moved the 156 new and resized cells by at most 4.0 um, with
every other cell locked. 278 nets had changed pins, and the wires of the
140 that had any were destroyed. Global routing then ran incrementally,
and detailed routing read all 104,294 nets' guides and swept the whole die
in each of its first two passes:

.. table::

   =====  ==========  =======
   Pass   Markers     Time
   =====  ==========  =======
   0      723         33 min
   1      248         33 min
   2      244         6 min
   3      0           5 min
   =====  ==========  =======

Detailed routing took 1 h 16 min at 8 threads and a peak of 41.8 GB; the
whole stage 90.5 min (peak 40.8 GB reported by the script's own session,
whose peak the router's figure includes). The stage ran from about 13:44 to
15:14 with no other run beside it in the build logs
(``build/eco_r09.log``). No antenna violation was found, so no antenna
round ran. The figures on the stage's own extraction:

.. code-block:: text

   eco before setup SS    -3.5 ps (TNS     -7.2)  hold FF   -3.8 ps  slew pins    6  cap pins   0  instances 107276
   eco after  setup SS     1.0 ps (TNS      0.0)  hold FF    0.7 ps  slew pins    0  cap pins   0  instances 107414
   eco after  core_clk at SS: 18504 registers, mean 281.8 ps, earliest 245.3, latest 317.2

The setup margin of 10 ps shrank to 1.0 ps once the changed nets were
routed and extracted, and hold's 1 ps to 0.7 ps.

4 Sign-off
==========

``signoff run signoff/rsj.toml -j 8 --out build/signoff/full --record``
read the ECO variant's results from 15:50, beside the own checks of
section 5 and the timing-model check. Every check that reported passed,
except slack:

.. table::

   ===========  ===============================================  =====================================================
   Check        R09 (before the ECO stage)                       R10
   ===========  ===============================================  =====================================================
   slack        setup -3.5 ps (3 endpoints), hold -3.8 ps        setup -0.8 ps (2 endpoints, -1.1 ps in all), hold
                                                                 +0.7 ps at FF in both modes
   electrical   6 slew pins at SS (worst 0.340 ns)               pass: worst slew 0.3166 ns against 0.32 (output3751/A)
   equiv        pass                                             pass, 6 of 6
   rtl          pass                                             pass, 6 of 6
   gatesim      pass, 24 of 24                                   pass, 24 of 24
   ir           VDD 1.91%, VSS 1.44%                             pass, VDD 1.91% (13.37 mV), VSS 1.44% (10.07 mV)
   drc, lvs     pass                                             pass (DRC on 68 of 338 windows), LVS 7 of 7
   rebuilt      (no view listed)                                 pass, 4 of 4: the views of section 6
   others       pass                                             pass: lock, size, placement, structure, design,
                                                                 bench, grid, coverage, macros, crossings,
                                                                 parasitics, corners, power, routing, mutants
   ===========  ===============================================  =====================================================

The two misses are the ``hw1_ready`` paths into lane 1's ``hw_data[104]``
and ``hw_data[134]``: the port's budget counts from the register nearest
the mean clock arrival, which sign-off picked on the ECO's arrivals
(``gen_plane[3].u_lane.j1_data[210]``, 282.2 ps at SS), while the stage had
kept the one picked before its swaps. The path runs through a BUFx10 that
drives 98 loads and a NAND2x1 (124 ps):

.. code-block:: text

   555.0  837.2 v input external delay
    40.0  880.8 v input830/Y (BUFx2_ASAP7_75t_L)
    69.2 1076.6 v place15512/Y (BUFx10_ASAP7_75t_L)      fanout 98
   124.2 1200.8 ^ _093492_/Y (NAND2x1_ASAP7_75t_R)
    69.2 1270.0 ^ _093493_/Y (OA21x2_ASAP7_75t_R)
         1276.2 ^ gen_plane[1].u_lane.hw_data[104]$_DFF_P_/D
                -0.8 slack (VIOLATED)

The run did not finish. Its timing audits (the census of every port's
paths before and after the constraints, at SS in both modes) had written
the first census of all 3,330 ports in about 10 minutes, and then 270
ports of the second in 23 minutes. (The audit's output file is written
in blocks, so these counts show only how much had been flushed; the
estimate of 4.6 hours for the second census that was drawn from them has
no sound basis.) The checks clocks, sdc, constrained, exceptions, goals and
record had not reported when the run was stopped at 16:35, to free the
memory for the next ECO round (section 8). So the run has no verdict, and
``runs/signoff.csv`` was not renewed. R08's full run, beside its own
checks and equiv runs, had reported every audit within its hour; why
this run's second census is so much slower was not found. The own checks'
logs of this round were overwritten by R12's, so how long they ran beside
the audits is not known.

The BIST run on the final netlist (sign-off's gatesim,
``run.test=bist.ones.log``): the March C- test of all eight macros ends
done without fail, and the planted stuck bit in parent store word 2 is
reported as a failure:

.. code-block:: text

   rsj_tb: test bist, seed 1, core_clk period 1.111 ns
   BIST register after the test: 00000002
   BENCH PASS
   (run.test=bist,stuck_macro=u_word_2,stuck_bit=5,stuck_value=1.seed1.log)
   BIST register after the test: 00004006
   BIST failure was expected from the planted stuck bit and was reported as such
   BENCH PASS

5 Own checks
============

Run by hand beside the sign-off run, with the commands of ``make
signoff``'s lanes, on the ECO variant's results:

.. table::

   =========================  =========================================================  =======
   Check                      Result                                                     Verdict
   =========================  =========================================================  =======
   check_floorplan.py         utilization 54.2% (cells and taps 14,616 um², macros       FAIL
                              2,247 um², bar 54.0%); every other rule passes, SLVT
                              8.0% of 102,121 cells
   check_clock_tree.tcl       SS func 318.1 / 72.8 ps (R09 96.6), SS shift 318.1 /       PASS
                              44.7, FF func 235.6 / 67.7, FF shift 231.5 / 36.4, TT
                              func 258.8 / 63.6 with 40.9 ps clock pin slew, TT shift
                              257.7 / 37.2; fabric_clk 65.5 / 4.4 at SS
   scan flush                 18 of 18 chains bit-exact                                  PASS
   four-state reset run       16 of 16 control outputs known                             PASS
   sustained IR (own)         103.73 mW, VDD 1.80% (12.58 mV), VSS 1.32% (9.25 mV)        map
   virus IR map               from sign-off's ir: VDD 1.91%, VSS 1.44%                   map
   timing models              9,568 arcs a corner at SS, TT and FF, none over 2 ps       PASS
   =========================  =========================================================  =======

The skew now passes at every corner and mode: the ten skids' earliest
registers stand within 3.2 ps of one another at SS (245.3 to 248.5 ps in
the stage's session). Utilization rose by 10 um² of hold buffers.

.. image:: images/r10_ir_virus_signoff.png
   :alt: R10 virus IR map from sign-off's ir: VDD drop and VSS rise together, + VDD worst point, x VSS worst point

.. image:: images/r10_ir_sustained.png
   :alt: R10 sustained IR map from the own static analysis

Both maps (``make ir-map-virus`` and ``make ir-sustained``) put the worst
VDD point at hold buffer ``hold19516`` at (25.30, 76.95) um, west of the
parent store, and the worst VSS point on plane 3's scoreboard macro.

6 Views
=======

``make views`` rebuilt the LEF, the Liberty models at SS, TT and FF, the
netlist, SPEF and mode SDCs from the ECO database (15:38 to 15:49, beside
a short timing session on the same database from 15:43 to 15:45), and
``make views-update`` copied the LEF and Liberty into ``views/``.
Sign-off's rebuilt check passed on them (4 of 4), and
``check_timing_model.tcl`` passed at every corner (9,568 arcs, none over
2 ps; SS 273 s, FF 307 s, beside the sign-off run and the own checks).

.. image:: images/r10_layout.png
   :alt: R10 routed layout, cells coloured by unit

7 Time of a closure round
=========================

From a routed database to a complete sign-off verdict now takes the ECO
stage (90 min, of which detailed routing 76), the ORFS final report and
GDS (about 25 min), the views (11 min) and a sign-off run whose audits had
not ended after 45 minutes (section 4). Every other sign-off check
reported within 40 minutes. The stage, its report and GDS had no other run
beside them in the build logs, the views had a short timing session beside
them, and the sign-off run shared the machine with the own checks and the
timing-model check.

8 Next round (R11)
==================

Commit f368748 changes the ECO stage: the constraints are read again after
the skid swaps, so that the port budgets count from the same register as
sign-off's; hold repair keeps setup above the setup margin; the setup
margin is 15 ps. R11 runs it on R09's routed database from 16:37 (the ECO
variant's results are overwritten). Its sign-off run needs the whole
audit time, so it should start at the beginning of a session.

R11's stage ended at 18:01 (83.3 min, peak 41.1 GB). Only R10's layout
picture and virus IR map (to 16:39) ran beside it, before its routing
started, and its detailed routing (16:47 to 17:56) had no other run beside
it in the build logs (``/var/cache/rsj/r11/logs``). It made the same five
swaps, then read the constraints again, repaired setup to the 15 ps margin
(27 endpoints, 27 cells resized: 2 up, 25 to a faster threshold voltage),
slew (3 resized, 2 buffers) and hold (131 endpoints, 133 buffers), and
routed 273 changed nets clean in 1 h 09 min (848, 248, 248, 0 markers).
Its figures on its own extraction, with the constraints read after the
swaps:

.. code-block:: text

   eco swapped  setup SS    -3.5 ps (TNS     -7.2)  hold FF   -4.1 ps  slew pins    6  cap pins   0  instances 107276
   eco repaired setup SS    15.1 ps (TNS      0.0)  hold FF    1.0 ps  slew pins    0  cap pins   0  instances 107411
   eco after    setup SS    13.8 ps (TNS      0.0)  hold FF    0.1 ps  slew pins    0  cap pins   0  instances 107411
   eco after    core_clk at SS: 18504 registers, mean 281.8 ps, earliest 245.3, latest 317.2

The ORFS final report and GDS of R11 were completed in the next session
(18:33 to 18:47, beside the hold-buffer analysis of record R12 on R11's
layout, 18:37 to 18:51; the first attempt ended with the session). Its
records
(``make do-eco``, ``finish_records.tcl`` with the final extraction read at
each corner and the sign-off mode constraints) read:

.. code-block:: text

   eco    SS func  setup WNS    13.8 ps  TNS        0.0 ps
   eco    FF func  hold  WNS     0.7 ps  TNS        0.0 ps
   eco    cells 107403, cell area 14616 um2

R11's views and sign-off were not run, because the next round (R12, record R12) changed the stage again to recover area.

Utilization stays open at 54.2%. In a session on R09's routed database,
6,708 cells carried the hold repair's names, and about 2,000 of them had
more than 30 ps of hold slack through their output at FF; removing those
that keep every path through them above the margin would return area, but
it was not tried. Detailed routing's whole-die passes also mean that the
size of an ECO change matters little for its time.

9 Not checked
=============

- The sign-off run's audits (clocks, sdc, constrained, exceptions),
  goals and record did not report; in particular, the clocks check's
  limit of 5% of the period between port registers and the mean arrival
  was not read by sign-off. The stage's own figures put every skid within
  40 ps of the mean at SS.
- ``make signoff`` did not run end to end: its steps ran by hand (views,
  then the sign-off run beside the own checks and the timing-model check).
- The virus bench was not strengthened (record R08b's proposals).
