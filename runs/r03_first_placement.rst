..
   ==========================================================================
   r03_first_placement.rst: first placements of the full block
   ==========================================================================

==========================
R03 First Placements
==========================

1 Purpose
=========

Placement with repair at both corners on the designed floorplan, judged
against the bound of the trial netlist: setup WNS at SS in ``func`` of at
least -55 ps, with scan flops, clock gates, 5% OCV and 30 ps uncertainty,
ideal clocks and placement parasitics.

2 Runs
======

Both runs used ``make place`` at 128 slots with eight threads. The first
read the RTL of commit 4ea5bf7 and the stock M6 pitch. The second read a
later working copy of the RTL (between commits 4ea5bf7 and 4c98c16, with
the beat-limit headroom and intake sums registered) and the M6 pitch of
R02. The core was enlarged for both from the plan's first estimate of
228 x 114 um to 257.04 x 128.52 um, because the synthesized area of R01 at
54% needs 32,790 um2.

3 Results
=========

The following table gives the figures from ``report_place.tcl``.

=======================  ===============  ===============
Figure                   First            Second
=======================  ===============  ===============
WNS before repair        -91.4 ps         -110.8 ps
WNS after repair         -0.5 ps          +0.5 ps
TNS after repair         -0.7 ps          0.0 ps
Placed cells             95,827           96,741
Utilization              48.8%            49.1%
SLVT share of cells      8.1%             5.8%
=======================  ===============  ===============

The worst paths of the second run, as the report prints them:

.. code-block:: text

   rsj placed, func mode, SS corner (0.63 V, 100 C), ideal clocks, placement parasitics
   setup WNS 0.5 ps, TNS 0.0 ps
   gen_plane[0].u_lane.count_tag[1]$_DFF_P_/QN  gen_plane[0].u_tag_table.remaining_q[958]$_DFFE_PP_/D   0.5  24
   u_splitter.head_q[118]$_DFF_P_/QN            gen_plane[1].u_tag_table.remaining_q[853]$_DFFE_PP_/D   0.5  23
   gen_plane[3].u_lane.count_tag[0]$_DFF_P_/QN  gen_plane[3].u_tag_table.beat_count[6]$_SDFFE_PP0P_/D   0.7  25
   core 33035 um2, cells and taps 13963 um2, macros 2247 um2, utilization 49.1%
   placed cells 96741 (taps 4941 aside), scan flops 18731, buffers 10232, SLVT 5.8% of cells

.. image:: images/r03_placed.png
   :width: 480

4 Diagnosis
===========

Every worst path ends in a tag table: the remaining-beat count written at
issue (from the splitter's head register) and decremented by the lane's J1
(from ``count_tag``), and the plane's outstanding beat count. These carry 22
to 26 levels of logic, so they are the first to watch when the RTL grows.
The signoff early check on the second database passed lock, placement,
sdc, constrained and exceptions after budgets were added for the scan ports
in ``func``. ``scripts/check_floorplan.py`` passed all 19 rules.

5 Not checked
=============

Hold was not repaired (that follows the clock tree), and neither run is on
the final RTL or at 96 slots. The clock tree, routing and the full sign-off
run were not run.
