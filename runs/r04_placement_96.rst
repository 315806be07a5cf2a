..
   ==========================================================================
   r04_placement_96.rst: placement of the corrected RTL at 96 slots
   ==========================================================================

===============================
R04 Placement at 96 Slots
===============================

1 Purpose
=========

The first placement of the RTL that passes every bench run, at the chosen
``PARENT_SLOTS`` of 96, judged against the trial bound of -55 ps setup WNS
at SS in ``func`` (scan flops, clock gates, 5% OCV, 30 ps uncertainty,
ideal clocks, placement parasitics).

2 Run
=====

``make place NUM_CORES=8`` on commit cb19d14 (RTL of 4c98c16 with the
default of 96 slots, flow scripts as committed there). It took 47 minutes
from synthesis to the placement report (06:44 to 07:31). Six clock-tree
trials in scratch variants (up to two at a time), bench and mutant runs,
and sign-off's function checks and early check ran beside it
(``build/flow/place_run2.log``, the scratch variants' CTS logs,
``build/signoff/ci-func`` and ``ci-early``).

3 Results
=========

The following table compares this run with the last placement at 128
slots (R03b).

=======================  ===============  ===============
Figure                   R03b (128)       R04 (96)
=======================  ===============  ===============
Synthesized cells        92,944           92,561
Flops                    18,731           18,580
WNS before repair        -110.8 ps        -35.6 ps
WNS after repair         +0.5 ps          +10.6 ps
TNS after repair         0.0 ps           0.0 ps
Placed cells             96,741           93,750
Buffers                  10,232           7,509
Utilization              49.1%            48.0%
SLVT share of cells      5.8%             7.4%
GR overflow (placer)     \-               0.75% of tiles
=======================  ===============  ===============

The tool's own lines:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 787 (0.75%)
      Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS   |   StTNS  |  EnTNS  | Viol
        0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -35.634 | -23315.6 | -8550.8 |  472
   rsj placed, func mode, SS corner (0.63 V, 100 C), ideal clocks, placement parasitics
   setup WNS 10.6 ps, TNS 0.0 ps
   u_walker.plane_q[0]$_SDFFE_PP1P_/QN  gen_plane[0].u_tag_table.free_tag_q[2]$_SDFF_PP0_/D  10.6  18
   core 33035 um2, cells and taps 13615 um2, macros 2247 um2, utilization 48.0%
   placed cells 93750 (taps 4941 aside), scan flops 18580, buffers 7509, SLVT 7.4% of cells

.. image:: images/r04_placed.png
   :width: 480

4 Diagnosis
===========

The registered beat-limit headroom and walker source of commit 4c98c16 cut
the worst path before repair from -110.8 ps to -35.6 ps, so repair needed
2,700 fewer buffers. The worst path now runs from the walker's plane
register into the free-tag search of plane 0, with 18 levels of logic; the
lanes' remaining-count updates follow at +12 ps. ``signoff run --early``
on the global-placement database of this run passed lock, placement,
sdc, constrained and exceptions, and ``scripts/check_floorplan.py`` passed
all 19 rules on it.

5 Not checked
=============

Hold, the clock tree, routing and the full sign-off run follow in the next
runs. The utilization is 6 points under the 54% target, because the
outline was sized from the 128-slot netlist with the kit's mean routing
growth. The outline is fixed at RTL freeze from the growth measured after
routing.
