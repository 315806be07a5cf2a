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
ECO pass gains a clock skew step. This record is written while the run is
in its detailed route; no routed result, ECO pass or sign-off of R16
exists yet.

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

6 Not done
==========

At the time of writing, R16's detailed route had started (8 threads). Its
routed database, ECO pass, views, sign-off and own checks are not run, so
none of the misses of record R15, section 6 is shown mended on a layout.
The skew step was seen only on R15's database in a dry pass.
