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

3 State at the time of writing
==============================

R17's detailed route started at 20:03. Its routed result, ECO pass and
sign-off have not run, and no routed figure of R17 exists yet. R16's
global-route and routed databases were kept outside the build folder, so
that R16 can be read again.
