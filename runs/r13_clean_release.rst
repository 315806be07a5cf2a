..
   ==========================================================================
   r13_clean_release.rst: run R13, make release from a fresh clone
   ==========================================================================

===========================================
R13: ``make release`` from a Fresh Clone
===========================================

1 Run
=====

R13 is ``make release`` from a fresh clone of commit 66ce523, the release
1.1 candidate, in an empty build folder, at the pinned 8 threads
(``NUM_CORES`` 8, the default). It started at 11:35 on 2026-12-26 with no
other run on the machine:

.. code-block:: text

   git clone <repository> r13 && ln -s <empty cache folder> r13/build
   cd r13 && /usr/bin/time -v make release

The target builds the flow from synthesis through both ECO passes, then
the views, and runs the sign-off command with ``--release`` beside the own
checks (README, section "Building"). Beside it ran only text editing of
the records and short reads of its logs and results (``cmp``, ``grep``).

The whole target needs more than the eight hours that one session on the
machine allows, at the pace measured here (section 2), and a session's end
stops every run. R13 therefore ran in two parts. The first part passed
synthesis, the full route and the first ECO pass with its report and GDS,
and was stopped at 17:03, two minutes into the second ECO pass, whose
stamp had not been written. The second part was ``make release`` in the
same clone with its build folder kept, from 17:24 to 20:27 on 2026-12-26
(3 h 03 min, 42.1 GB peak resident size as ``/usr/bin/time -v`` reports
it), again with no other run on the machine. Every stage whose stamp
matched the hash of its inputs was skipped (synthesis through the first
ECO pass); the unstamped place and final reports ran again, and then the
second ECO pass, its report and GDS, the views and the three lanes of
``make signoff`` with the sign-off run held to the release bars. The two
parts took 8 h 31 min of wall time together, of which the two minutes of
the second ECO pass in the first part were lost.

2 Stage times
=============

The following table gives each stage's wall time and peak memory, from
the ORFS step logs, the ECO passes' ``eco: done in`` lines and the
``signoff-step time`` lines of ``make signoff``, in the way that
``scripts/stage_times.py`` reads them (``--build`` on R13's build folder).
Nothing else ran on the machine. The last nine rows ran in the three
lanes of ``make signoff`` side by side (the sign-off run in one, the
timing-model check in the second, the own checks one after another in the
third), so their times overlap; the step log gives no start and end.

==============================  ==========  ===========  ===========  ===========
Stage                           Wall time   Peak memory  Start (UTC)  End (UTC)
==============================  ==========  ===========  ===========  ===========
synthesis                       5.6 min     0.6 GB       12-26 11:35  12-26 11:40
floorplan                       4.0 min     1.2 GB       12-26 11:41  12-26 11:45
placement                       24.3 min    2.0 GB       12-26 11:45  12-26 12:09
clock tree                      12.8 min    2.5 GB       12-26 12:10  12-26 12:22
global route                    26.8 min    3.6 GB       12-26 12:22  12-26 12:49
detailed route                  2 h 04 min  37.3 GB      12-26 12:49  12-26 14:53
fill                            1.0 min     1.1 GB       12-26 14:53  12-26 14:54
final report                    15.6 min    4.6 GB       12-26 14:55  12-26 15:10
GDS                             0.4 min     0.9 GB       12-26 15:10  12-26 15:11
ECO pass 1                      1 h 28 min  40.5 GB      12-26 15:12  12-26 16:41
ECO pass 1 report and GDS       17.4 min    4.5 GB       12-26 16:41  12-26 16:58
ECO pass 2                      1 h 21 min  40.2 GB      12-26 17:28  12-26 18:49
ECO pass 2 report and GDS       16.0 min    4.5 GB       12-26 18:49  12-26 19:05
views: make views               5.8 min     1.9 GB       \-           \-
run: signoff run                1 h 14 min  11.9 GB      \-           \-
run: make ir-map-virus          0.2 min     0.7 GB       \-           \-
model: make check-timing-model  12.5 min    1.9 GB       \-           \-
own: check_floorplan.py         0.7 min     0.5 GB       \-           \-
own: make check-clock-tree      12.2 min    2.2 GB       \-           \-
own: make check-scan-flush      9.0 min     1.2 GB       \-           \-
own: make check-xprop           0.6 min     1.2 GB       \-           \-
own: make ir-sustained          11.1 min    2.6 GB       \-           \-
==============================  ==========  ===========  ===========  ===========

The flow from synthesis to the first GDS took 3 h 36 min, the first ECO
pass with its report and GDS 1 h 46 min, the second 1 h 37 min, and the
views and the ``make signoff`` lanes after them 1 h 22 min (19:05 to
20:27). The
detailed route's own routing took 2 h 01 min 05 s (R09's, with other runs
beside its first 70 minutes: 2 h 26 min 38 s), the first ECO pass's
routing 1 h 12 min 35 s (R12's, also alone: 1 h 06 min 48 s) and the
second's 1 h 05 min 07 s (R12's, beside other runs for its first 12
minutes: 1 h 03 min 30 s), each from the router's last elapsed-time line.
The ECO passes took 88.3 and 80.6 minutes against R12's 81.0 and 76.5,
the sign-off run 73.8 minutes against 73.0 on R12's cached build (record
of Release 1.1, section 2), and the clock tree as long as R09's beside
other runs (12.8 minutes each): the machine ran slower than on R12's day,
by up to 9% in the ECO passes. The cause was not examined.

3 Results against R09 and R12
=============================

R13 rebuilt R09's flow results byte for byte: the synthesized netlist
(``1_2_yosys.v``), the floorplan, the placed, clock-tree and routed
databases (``2_1_floorplan.odb``, ``3_3_place_gp.odb``,
``3_5_place_dp.odb``, ``4_1_cts.odb``, ``5_2_route.odb``), the final
database and netlist (``6_final.odb``, ``6_final.v``) are equal to those
of R09 in the build cache, and the final extraction (``6_final.spef``)
differs only in its date line. The global-route database
(``5_1_grt.odb``) differs from R09's in 48 bytes, which form 24 swapped
pairs; the detailed route read from it is equal. The detailed route's
markers after each pass were those of R09: 30,261, 3,194, 1,997, 49, 8,
7, 7 and 0.

The first ECO pass gave the lines of R12's first pass, figure for figure,
and the same markers after each routing pass (2,833, 329, 260, 1 and 0):

.. code-block:: text

   eco swapped setup SS    -3.5 ps (TNS     -7.2)  hold FF   -4.1 ps  slew pins    6  cap pins   0  instances 107276
   eco recovered setup SS    -2.8 ps (TNS     -3.7)  hold FF  -21.1 ps  slew pins    6  cap pins   0  instances 105768
   eco repaired setup SS    15.1 ps (TNS      0.0)  hold FF    1.0 ps  slew pins    0  cap pins   0  instances 105930
   eco after  setup SS    14.5 ps (TNS      0.0)  hold FF  -24.8 ps  slew pins    0  cap pins   0  instances 105930

Its final database and netlist are equal to R12's first pass byte for
byte, its extraction differs only in the date line, and its GDS only in
the time stamps of the library and of its 221 structures (a record-by-
record comparison of the 15,515,476 GDS records).

The second ECO pass, too, gave the lines of R12's second pass figure for
figure, and the same markers after each routing pass (341, 170, 170 and
0):

.. code-block:: text

   eco swapped setup SS    14.5 ps (TNS      0.0)  hold FF  -24.8 ps  slew pins    0  cap pins   0  instances 105930
   eco recovered setup SS    14.5 ps (TNS      0.0)  hold FF  -24.8 ps  slew pins    0  cap pins   0  instances 105930
   eco repaired setup SS    15.5 ps (TNS      0.0)  hold FF    1.0 ps  slew pins    0  cap pins   0  instances 106007
   eco after  setup SS    15.5 ps (TNS      0.0)  hold FF    0.1 ps  slew pins    0  cap pins   0  instances 106007
   eco after  core_clk at SS: 18504 registers, mean 281.7 ps, earliest 245.3, latest 317.1

Its final database and netlist (``eco_hold/6_final.odb``, ``6_final.v``)
are equal to R12's second pass byte for byte, the extraction differs only
in its date line, and the GDS only in the time stamps of the library and
of all 220 structures (a record-by-record comparison of its 15,520,651
records). The views that ``make views`` rebuilt from it (the LEF and the
late and early Liberty models at SS, TT and FF) are equal byte for byte
to the seven committed in ``views/``.

R12's report of its second pass had been stopped once its final files
were written, so its metrics were missing from the cached build (record
R12, section 3). R13's ran to its end in 16.0 minutes and wrote them
(``eco_hold/6_report.json``, ``6_finish.rpt`` and the report's pictures).

The following picture is ``make layout-picture RSJ_RUN=R13`` on R13's
final database (``eco_hold/6_final.odb``), 101,230 cells by unit.

.. image:: images/r13_layout.png
   :alt: Routed rsj of run R13: macros grey, pins black, M6 to M9 straps, cells coloured by unit

4 Release run
=============

The sign-off run of ``make release`` (``signoff run signoff/rsj.toml
--release -j 8``) read R13's own results and ended as follows (signoff
1.6d). The lines shown are the release checks and those with the longest
runs; every other check passed too, and frozen, antenna and levels were
not applicable.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 12 s
   PASS  slack        36 of 36 items passed, 451 s
   PASS  ir           2 of 2 items passed, 1707 s
   PASS  gatesim      24 of 24 items passed, 1874 s
   PASS  mutants      2 of 2 items passed, 2247 s
   PASS  sdc          23 of 23 items passed, 3037 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1378 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rsj: 31 passed; not applicable: frozen, antenna, levels

Its 25 figures are equal to those of the release run on R12's cached
build (record of Release 1.1, section 2): 91,784 synthesized cells,
121.79 mW, setup +15.464 ps at SS and hold +0.128 ps at FF, 14,374 um2 of
cells, 723,450 um of wire, 79,424 timed endpoints among them, and the
comparison with ``runs/signoff.csv`` (R12's sign-off run) passed 27 of 27.
The mutants check named the same three survivors (7, 28 and 107) that
the testbench document argues for. Every step of ``make signoff`` passed,
with the own checks' results of R12: the virus map at 1.90% VDD (13.31
mV) and 1.43% VSS (10.03 mV), the sustained workload at 103.38 mW with
1.79% VDD and 1.32% VSS. The four IR maps of this run, drawn by the
``make ir-map-virus`` step from sign-off's ir output and by ``make
ir-sustained``, are committed as
``runs/images/r13_ir_virus_vdd.png``, ``r13_ir_virus_vss.png``,
``r13_ir_sustained_vdd.png`` and ``r13_ir_sustained_vss.png``.

5 Conclusion
============

A fresh clone of commit 66ce523, built in an empty folder with no other
run on the machine, rebuilt the whole of R09's flow and R12's two ECO
passes byte for byte (time stamps aside) and the committed views, and
passed the release run. Release 1.1 is given on commit 66ce523 with this
run. Two limits of the run stand: the whole target takes 8 h 31 min at 8
threads alone on the machine, longer than one session, so it needs two
sessions with the build folder kept between them; and the machine was up
to 9% slower than on R12's day, for a cause not examined.
