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

2 State at the time of writing
==============================

R17's global-route stage started at 19:28 on 2026-12-28. Its detailed
route, ECO pass and sign-off have not run, and no figure of R17 exists
yet. R16's global-route and routed databases were kept outside the build
folder, so that R16 can be read again.
