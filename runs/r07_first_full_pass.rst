..
   ==========================================================================
   r07_first_full_pass.rst: run R07, floorplan to GDS and the full sign-off
   ==========================================================================

=========================================
R07: First full pass, floorplan to GDS
=========================================

1 Changes and purpose
=====================

R07 runs the whole flow again from the floorplan, at PARENT_SLOTS = 96 and
8 threads, with two changes found by the records of R06:

- Macros on the M4 tracks (commit c12a35f). R06's detailed routing stopped
  on 15 macro pins that lay 6 to 18 nm off their tracks (DRT-0255; record
  R06, section 7). The floorplan script now places
  the macros with OpenROAD's ``place_macro``, which lifts them to
  y = 95.856 and 60.240 um; ``check_floorplan.py`` rule ``macros/pin-tracks``
  reads 0 pins off track on the new floorplan and 1,680 on R06's.
- Macro clock buffers 6 um from their macros (commit 7145480), past the 2 um
  halo in which the grid has no M2 to M5 vias. In R06 they sat 2.5 um out,
  at the end of a rail fed from one side, and read 9 mV of drop below M9.

The aim is the first full pass: a routed database and GDS, and one
full sign-off run in both modes with every miss listed.

2 Clock tree and global route
=============================

Tool lines of the clock-tree stage (``4_1_cts.log``) and of global routing
(``5_1_grt.log``):

.. code-block:: text

   scan_reorder: 18 chains, 18580 registers, 17039 scan inputs moved, 1667 links across clock leaves, 0 repeaters removed
   post_cts: target 241.0 ps from 11056 gated registers, 20 balance buffers
   [INFO RSZ-0032] Inserted 5575 hold buffers.
   worst slack max 0.78
   worst slack min 3.91
   Design area 16355 um^2 50% utilization.

   [INFO GRT-0018] Total wirelength: 876223 um
   Total          4599659       1201956           26.13%             0 /  0 /  0
       final |       4 |     174 |       21 |      1 |     2 |    +0.0% |  -50.019 |   -30221.7 |   -12950.5 |   1231 | _158267_/SE
   [INFO RSZ-0032] Inserted 338 hold buffers.
   Took 1253 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -skip_last_gasp -verbose
   [INFO ANT-0002] Found 0 net violations.
   route_gate: functional setup under -25.0 ps: worst -22.5 ps; scan enable worst -50.0 ps
   Design area 16801 um^2 51% utilization.

``scripts/check_clock_tree.tcl`` on the clock-tree database (placement
parasitics, one corner a session) passed at every corner and mode:

.. code-block:: text

   corner   mode   clock           pins   ins/ps  skew/ps  slew/ps  verdict
   slow     func   core_clk       18516    311.1     63.6        -  pass
   fast     func   core_clk       18516    213.4     49.4        -  pass
   typical  func   core_clk       18516    245.7     53.2     40.3  pass
   slow     shift  core_clk        7460    311.1     52.5        -  pass
   slow     func   fabric_clk        88     70.2      1.3        -  pass

The tree and the global route are close to R06's (5,575 hold buffers
against 5,637; no overflow, 26.13% usage against 26.06%). Setup repair at
global route took 1,253 s against 512 s and ended at -50.0 ps, on scan
enable pins (flow SDC, where scan enable is a free input at the functional
budget; sign-off times those pins in ``shift`` at 10 ns). The worst
functional endpoint was -22.5 ps, inside the gate of -25 ps that
``route_gate.tcl`` sets for detailed routing. R06 ended at -7.2 ps; the
macros moved by 6 to 30 nm and the rows cut around them changed, so
placement differs, and the cause of the larger negative count was not
analysed before detailed routing. Both repair times were taken with other
runs on the machine: R07's global route (about 18:02 to 18:49,
``build/flow_r07.log``) had ``make ir-grid-study`` of section 3 beside it
from about 18:33 to 18:45, and R06's had the runs named in record R06.

The placed layout (``report_place.tcl``; macros in green, the soft
blockages of the pin channels hatched, ports at the edges):

.. image:: images/r07_placed.png

3 IR study on the clock-tree database
=====================================

The R06 sustained map (record r06, section 6) read 3.17% of VSS rise. Its
worst points were examined before R07's detailed routing:

- Split of the drop. The same sustained power on R06's clock-tree
  database, analysed once from the bumps and once with every M9 node as a
  source (``analyze_power_grid -source_type FULL``), gave at the worst VSS
  point 22.2 mV from the bumps and 6.7 mV below M9; at parent store word 0,
  19.3 mV and 3.9 mV. The median cell read 1.0 mV below M9. Most of the
  drop is the spread through M8 and M9 from bumps 50 to 65 um away: the
  four parent store macros (8 mW) sit in the north-west corner, and with
  a 50 um checkerboard the nearest VSS bumps of that corner are at
  (30.68, 65.34) and (80.68, 115.34) um. That diagnostic used a copy of
  ``ir_sustained.tcl`` outside the repository; the figures below are from
  the committed ``make ir-grid-study``.
- Virus power. The bench's virus run on R07's clock-tree database gives
  78.61 mW (62.61 mW of cells and 8 macros at 2.0 mW), against 61.56 mW
  for the sustained run.

``make ir-grid-study`` (flow/ir.mk) analyses R07's clock-tree database at
that virus power, with wires estimated from placement, the typical corner,
and sign-off's sheet resistances, in three cases:

==============================================  ============  ============  ==============================================
Case                                            VDD drop      VSS rise      Worst points
==============================================  ============  ============  ==============================================
Flow grid, 50 um checkerboard (as built)        2.15%         3.16%         VSS 22.2 mV at clk_macro_4/5_buf (top of the
                                                                            parent store channel), word 0 macro 20.1 mV
Reinforced M6 and M7 (grid_reinforced.tcl)      1.76%         2.67%         VSS 18.7 mV at the same buffers, word 0 16.3 mV
Flow grid, bumps of each rail at 50 um          1.32%         1.22%         VSS at (27.70, 127.98) um
(25 um checkerboard)
==============================================  ============  ============  ==============================================

The limit is 2.4% at the virus power. Findings:

- Moving the macro clock buffers out to 6 um did not lower the worst
  point: the buffers of words 0 and 1 now stand side by side at the top of
  the 14 um channel between the two stacks (x = 25.65 and 27.70 um), 2 mV
  above the word 0 macro.
- Denser M6 and M7 (M7 from 5.0% to 20.1% a rail, M6 from 10.7% to 15.4%;
  both within the kit's width table, whose widest M6 and M7 line is
  0.544 um) take 3.4 mV off, which is not enough: the word 0 macro alone
  stays at 16.3 mV (2.33%) and its clock buffers at 2.67%.
- With each rail's bumps at 50 um (the other reading of the requirement's
  "VDD and VSS bumps at 50 um pitch"), the flow grid reads 1.32%. The plan
  takes the checkerboard reading (architecture, section 11), so R07 keeps
  it, and sign-off's IR check is expected to fail on it.

The grid is not changed in R07 (a grid change reruns the flow from the
floorplan). What the next full run needs, in order: the reinforced M6 and
M7, the parent store's clock buffers spread away from the channel's top
row, and the parent store moved off the north-west corner toward the
nearest VSS bump, or the bump reading settled.

.. image:: images/r07_ir_virus_flow_grid.png

.. image:: images/r07_ir_virus_reinforced.png

4 Detailed routing
==================

Detailed routing started at 18:50 from the global route (8 threads, peak
36.7 GB). During pass 0 the clock-tree check of section 2, the gate-level
checks of section 5 (to 19:20) and sign-off's partial run at 4 jobs (19:25
to 19:34) ran beside it, and during pass 1 sign-off's early check (19:58
to 20:03). The later passes had no other run beside them in the build
logs. Violations after each pass:

=====  ===========  ==============
Pass   Violations   Elapsed (min)
=====  ===========  ==============
0      36,145       47
1      4,943        65
2      3,493        42
3      271          17
4      172          about 5
5      138          about 3
6      137          3
=====  ===========  ==============

The first pass's violations were mostly on M2 (11,385 end-of-line
keep-outs, 6,748 rechecks, 3,149 shorts, 2,018 end-of-line), where global
route had left 39% usage against 20% on M4 and M5. The router's report
after pass 5 (``5_route_drc.rpt-5.rpt``) places 137 of the 138 markers on
the clock trunk and H-tree nets (``clk_h_centre``, ``clk_h1_1``,
``clk_trunk_1`` and others), and one M2 short between two signal nets:

.. code-block:: text

   93 Rect Only      M5  clock tree nets
   21 Rect Only      M4  clock tree nets
   20 Metal Spacing  M4  clock tree nets, 15 of them against VDD or VSS
    3 Rect Only      M2  clock tree nets
    1 Short          M2  two signal nets

   violation type: Rect Only
        srcs: net:clk_h_centre
        bbox = (179.1840, 65.2690) - (179.2080, 65.2960) on Layer M5

Diagnosis: ``cts_tree.tcl`` gave these nets a non-default rule of twice the
minimum width, 0.048 um on M4 and M5. The kit allows only the widths of
each layer's width table (M4 and M5: 0.024, 0.12, 0.216 um and up; M2 and
M3: 0.018, 0.09 um and up; M6 and M7: 0.032, 0.16 um and up), so no route
of those nets can be clean, and further passes cannot remove the markers.

Fix for the next run (commit 80a9fcc, not yet run): the rule takes widths
from the tables (0.12 um on M4 and M5, 0.16 um on M6 and M7, the minimum on
M2 and M3 for the buffers' pins) and keeps twice the spacing. The same
commit keeps more global-route capacity back on M2 (0.50) and M3 (0.35) and
less on M4 to M7 (0.15), to move wires off M2; that is to be judged at
global route.

The router was stopped at 22:02 in its seventh pass: with 137 markers that
no pass could remove and up to 64 passes at about 3 minutes each, it was
not converging, and a routed database with these markers would still have
needed the clock nets rerouted. So the routed database, fill, the GDS and
the full sign-off run were not reached. The global-route and clock-tree
databases and the router's log are kept under ``build/flow-scratch/r07/``
(not committed). A run from the clock tree with the corrected rule and the
new adjustments (R08) was started at 22:05 on the same floorplan; it has no
record yet.

5 Sign-off runs on R07's intermediate databases
===============================================

Two partial runs, each in its own folder at 4 jobs, beside R07's detailed
routing:

.. code-block:: text

   signoff run signoff/rsj.toml --only lock,design,bench,coverage,mutants,size -j 4 --out build/signoff/pre
   PASS  lock  design  size  bench (16 of 16)  coverage  mutants (582 s)
   SIGNOFF PARTIAL rsj (not signed off): 6 passed

   signoff run signoff/rsj.toml --early build/flow/results/asap7/rsj/base/5_1_grt.odb -j 4 --out build/signoff/early_grt
   PASS  lock  placement (taps)  exceptions  constrained  sdc
   figures: timed_endpoints=79432 exceptions=8 excepted_endpoints=416 max_delays_ns=1.111
   SIGNOFF PARTIAL rsj (not signed off): 5 passed

The gate-level checks passed on the clock-tree netlist
(``build/gate/4_cts.v``): scan flush 18 of 18 chains bit-exact, and 16 of 16
control outputs known after reset.

6 Not checked
=============

No full sign-off run, routed timing in either mode, DRC, LVS, antenna check
on routed wires, sign-off's power and IR on the final netlist, or the routed
layout picture exist for R07. The IR figures of section 3 are the project's
own estimates with wires estimated from placement. The cause of the larger
setup repair at global route (1,253 s, -22.5 ps functional, against 512 s
and no functional miss in R06, both taken beside other runs as section 2
says) was not analysed.
