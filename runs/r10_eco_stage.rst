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
on plane 1's skid registers.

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
whose peak the router's figure includes). No antenna violation was found,
so no antenna round ran. The figures on the stage's own extraction:

.. code-block:: text

   eco before setup SS    -3.5 ps (TNS     -7.2)  hold FF   -3.8 ps  slew pins    6  cap pins   0  instances 107276
   eco after  setup SS     1.0 ps (TNS      0.0)  hold FF    0.7 ps  slew pins    0  cap pins   0  instances 107414
   eco after  core_clk at SS: 18504 registers, mean 281.8 ps, earliest 245.3, latest 317.2

The setup margin of 10 ps shrank to 1.0 ps once the changed nets were
routed and extracted, and hold's 1 ps to 0.7 ps.
