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

The stage ended at 20:25 (81.0 min, peak 40.3 GB). Its lines:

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
two passes sweep the whole die either way.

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
violations. On its own extraction:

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

SIGNOFF_RESULT

5 Own checks
============

OWN_RESULT

6 Figures before and after
==========================

The following table compares R11 with R12. The stage figures are read on
each pass's own extraction; the rest are sign-off's or the own checks'.

TABLE

7 Not checked
=============

NOT_CHECKED
