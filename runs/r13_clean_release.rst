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
stops every run. R13 therefore runs in two parts. The first part passed
synthesis, the full route and the first ECO pass with its report and GDS,
and was stopped at 17:03, two minutes into the second ECO pass, whose
stamp had not been written. The second part is ``make release`` in the
same clone with its build folder kept, at the start of the next session:
every stage whose stamp matches the hash of its inputs is skipped, so it
runs the second ECO pass, the views and the release run. This record
gives the first part; the second is to follow.

2 Stage times
=============

The following table gives each stage's wall time and peak memory, from
the ORFS step logs and the ECO passes' ``eco: done in`` lines in the way
that ``scripts/stage_times.py`` reads them. Nothing else ran on the
machine.

=========================  ==========  ===========  =====  =====
Stage                      Wall time   Peak memory  Start  End
=========================  ==========  ===========  =====  =====
synthesis                  5.6 min     0.6 GB       11:35  11:40
floorplan                  4.0 min     1.2 GB       11:41  11:45
placement                  24.3 min    2.0 GB       11:45  12:09
clock tree                 12.8 min    2.5 GB       12:10  12:22
global route               26.8 min    3.6 GB       12:22  12:49
detailed route             2 h 04 min  37.3 GB      12:49  14:53
fill                       1.0 min     1.1 GB       14:53  14:54
final report               15.6 min    4.6 GB       14:55  15:10
GDS                        0.4 min     0.9 GB       15:10  15:11
ECO pass 1                 1 h 28 min  40.5 GB      15:12  16:41
ECO pass 1 report and GDS  17.4 min    4.5 GB       16:41  16:58
=========================  ==========  ===========  =====  =====

The flow from synthesis to the first GDS took 3 h 36 min, and the first
ECO pass with its report and GDS 1 h 46 min. The detailed route's own
routing took 2 h 01 min 05 s (R09's, with other runs beside its first 70
minutes: 2 h 26 min 38 s), and the first ECO pass's routing 1 h 12 min
35 s (R12's, also alone: 1 h 06 min 48 s), each from the router's last
elapsed-time line. The first ECO pass took 88.3 minutes against R12's 81.0
with nothing beside either, and the clock tree as long as R09's beside
other runs (12.8 minutes each): the machine ran slower than on R12's day.
The cause was not examined.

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

4 Release run
=============

Not reached in the first part. ``make release`` runs the second ECO
pass, the views and then the release run (``signoff run signoff/rsj.toml
-j 8 --release``) beside the own checks. On the times of section 2 the
second ECO pass with its report and GDS takes about 1 h 45 min and the
views about 6 minutes, and the release run took 73.0 minutes on the cached
build (record of Release 1.1, section 2): about 3 hours in all, which the
second part gives. Release 1.1 is not given by this record.
