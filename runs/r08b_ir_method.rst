..
   ==========================================================================
   r08b_ir_method.rst: own IR method reconciled with sign-off on R08
   ==========================================================================

===========================================
R08b: IR Method Reconciled with Sign-off
===========================================

1 Purpose
=========

On R08's routed database, sign-off's power check read the virus workload at
122.6 mW, and its ir check read 2.68% of VSS rise and 2.34% of VDD drop.
The own maps of ``ir_sustained.tcl`` read about the same drop at about half
that power. Both methods were therefore run on one database, each
difference between them was named, and the own scripts were corrected.

2 Runs
======

Every run used R08's routed database and extraction
(``build/r08/6_final.odb`` and ``6_final.spef``) with the bump sources of
R08's die (``build/ir_method/rsj_bumps_r08.toml``, 55 VDD and 46 VSS
points). The bench was built by Verilator from R08's RTL (commit 73b7665)
with the dump module of ``flow/ir.mk``. The virus run passed with a window
of 781.589 to 1225.989 ns (400 cycles), which is sign-off's window, and the
sustained run passed with a window of 670.489 to 1781.489 ns (1,000
cycles). Sign-off's figures were read from its last full run on R08
(``build/signoff/full``: the power instance table, the power and ir
scripts of both nets and the activity script).

Instances were sorted into classes and units by a script of the study.
Flops, macros and named cells take the unit of their name. Each unnamed
cell takes the units of the registers and macro pins that its forward cone
reaches, shared by count. The classes that this gives reproduce sign-off's
clock_power_mw, sequential_power_mw, combinational_power_mw and
macro_power_mw to 0.001 mW.

3 Differences between the methods
=================================

The following table sets the two methods side by side. "Before" is the
script of commit 4a9cfaa, "now" the script as changed with this record.

.. table::

   ================  ==========================================  ==========================================  ==================
   Item              Sign-off                                    Own, before                                 Own, now
   ================  ==========================================  ==========================================  ==================
   Corner, supply    TT, 0.7 V                                   TT, 0.7 V                                   unchanged
   Activity          final netlist simulated, every pin counted  RTL dump on 24,426 of 371,422 pins, the     unchanged
                                                                 rest propagated by STA
   Window            virus_start_ns to virus_end_ns              the bench's measure window (same 444.4 ns)  unchanged
   Glitches          not counted                                 not counted                                 unchanged
   Clock pins        slews of the built tree                     ideal clocks, zero slew                     propagated clocks
   Macro power       Liberty power plus 2.0 mW each              2.0 mW each in place of Liberty             as sign-off
   Layer resistance  M1 1.268 to M9 0.401 ohm/sq, V8 6.3 ohm     same table (the database holds it too)      unchanged
   Sources           2 um boxes on M9 at each source point       same                                        unchanged
   Solver session    database only, no Liberty                   Liberty and activity loaded                 database only
   ================  ==========================================  ==========================================  ==================

4 Power
=======

The following table compares the virus power by class.

.. table::

   ==========  ==========  ===========  ==========  ===============
   Class       Sign-off    Own, before  Own, now    Now against
               (mW)        (mW)         (mW)        sign-off
   ==========  ==========  ===========  ==========  ===============
   Clock tree  16.50       14.66        16.50       0.0%
   Flops       27.37       26.94        26.63       -2.7%
   Logic       22.42       23.40        23.40       +4.4%
   Macros      56.28       16.00        55.79       -0.9%
   Total       122.57      81.00        122.33      -0.2%
   ==========  ==========  ===========  ==========  ===============

The lanes, splitter, intake and each macro agree within 2.1%. The tag
tables read 8 to 11% above sign-off and the walker 25% below (0.88 against
1.16 mW), where the activity that STA propagates stands in for the
simulation. The own method also leaves the macros' output pins without
activity, which sign-off counts at 0.07 to 0.15 mW a scoreboard.

5 IR drop
=========

The following table compares the virus IR drop. The own runs used the
power of section 4.

.. table::

   ====  ===============================  ======================================  ===============================
   Rail  Sign-off                         Own, before                             Own, now
   ====  ===============================  ======================================  ===============================
   VDD   2.34% (16.35 mV) at hold20721    2.71% (18.97 mV) at hold20120           2.33% (16.29 mV) at hold20721
   VSS   2.68% (18.76 mV) at word 0       3.18% (22.24 mV) at the die's top edge  2.67% (18.68 mV) at word 0
   ====  ===============================  ======================================  ===============================

Word 0 is ``u_parent_store.u_word_0.u_macro`` at (14.98, 112.42) um. With
the corrected scripts every one of the 237,028 points of each map lies
within 2.0 mV (VDD) and 2.7 mV (VSS) of sign-off's, and the mean difference
is below 0.01 mV. Sign-off's power of each instance, hung on the own grid
and sources in a session without Liberty, gave exactly 2.34% and 2.68%, so
the grid, the resistances and the source model agree.

6 Causes
========

The twofold gap had three causes in power and one in the solver. The
following table steps from the own sustained figure of the record "R08:
Clock tree to GDS and sign-off" (section 7) to sign-off's virus power.

.. table::

   ======================================================  ==========
   Step                                                    Total (mW)
   ======================================================  ==========
   Own, sustained workload, before                         62.40
   Virus activity in place of sustained (cells +18.60)     81.00
   Macros at Liberty power plus 2.0 mW (+39.79)            120.79
   Propagated clocks (+1.54)                               122.33
   Sign-off                                                122.57
   ======================================================  ==========

The macro term is the largest. Sign-off adds the specification's 2.0 mW to
each macro's Liberty power (4.97 to 5.00 mW at core_clk), and the own
script had used it in place of that power.

The solver term explains why the drop matched at half the power. In a
session with Liberty loaded, analyze_power_grid adds the power that STA
computes itself to the power given by ``psm::set_inst_power``, while its
report shows only the power given. With the old 81.0 mW given, the own
session read 2.71% (mean drop 6.16 mV). The same power without Liberty
read 1.93% (2.95 mV), and no power given with Liberty loaded still read
1.33% (3.22 mV). The means add up, so the old maps carried roughly twice
the current that their note stated.

Ideal clocks took 1.84 mW of internal power off the clock tree. The
corner, voltage, window, layer and via resistances, glitches and source
points were found equal in both methods.

7 Changes to the own scripts
============================

The scripts were changed as follows:

- ``ir_sustained.tcl`` computes power only. It writes an instance table in
  sign-off's columns plus grid_w, counts each macro at its Liberty power
  plus 2.0 mW, and propagates the clocks once a tree is built. It then runs
  ``ir_estimate.tcl`` in a second session without Liberty to solve the
  grid.
- ``ir_estimate.tcl`` takes a given load from RSJ_POWER, or estimates one
  as before. It holds the grid rebuild of the study, the resistance table
  and the bump sources for both uses. A table row that matches no instance,
  or a table without grid_w, stops the run, and both were seen to fail. The
  estimate now uses 122.6 mW in all and 7.0 mW a macro (it was 60 and 2.0).
  On R08's placed database it reads 2.42% VDD and 3.69% VSS, so the load
  hung on the taps is about one point pessimistic on VSS.
- ``ir.mk`` names the bump file by RSJ_BUMPS, moves the virus bench run up
  beside the sustained one, and adds ``make ir-virus``, the own map of the
  virus run on the final database. ``ir-map-virus`` and ``ir-sustained``
  keep their commands.

The following table gives the sustained map of R08's routed database
before and after the change.

.. table::

   ==========  ==========  ========================  ===========
   Script      Power (mW)  VDD drop                  VSS rise
   ==========  ==========  ========================  ===========
   Before      62.40       1.99%                     3.05%
   Now         103.75      1.78% at scoreboard 0     2.54% at word 0
   ==========  ==========  ========================  ===========

8 Virus against sustained
=========================

The following table gives the power of each unit by the corrected own
method on the routed database, macros included.

.. table::

   ================================  ==========  ==========  ==========
   Unit                              Virus       Sustained   Change
                                     (mW)        (mW)
   ================================  ==========  ==========  ==========
   u_parent_store                    27.916      27.916      0.0%
   clock tree                        16.501      16.501      0.0%
   gen_plane[0].u_lane               7.431       4.567       +62.7%
   gen_plane[1].u_lane               8.861       5.272       +68.1%
   gen_plane[2].u_lane               7.699       4.650       +65.6%
   gen_plane[3].u_lane               7.440       4.565       +63.0%
   gen_plane[N].u_scoreboard (each)  7.000       6.990       +0.1%
   u_intake (u_desc_intake)          3.413       1.709       +99.7%
   gen_plane[0].u_tag_table          2.311       1.779       +29.9%
   gen_plane[1].u_tag_table          2.447       1.828       +33.9%
   gen_plane[2].u_tag_table          2.401       1.814       +32.4%
   gen_plane[3].u_tag_table          2.402       1.816       +32.3%
   u_splitter                        2.168       0.803       +170.0%
   u_counter_file                    1.039       0.951       +9.3%
   u_walker                          0.878       0.478       +83.7%
   u_regs                            0.596       0.594       +0.3%
   u_completion                      0.417       0.324       +28.7%
   u_bist                            0.285       0.102       +179.4%
   u_ahb_bridge                      0.106       0.106       0.0%
   top-level glue                    0.0058      0.0065      -11%
   Total                             122.33      103.75      +17.9%
   ================================  ==========  ==========  ==========

The virus draws more in every unit of the data path. It draws the same in
the parent store and the scoreboards, whose macro power is clock power in
their Liberty, and in the clock tree, because every clock gate has the same
enable duty in both windows (1, 0.5, 0.25 or 0). It also draws the same in
u_regs and u_ahb_bridge, because neither window has AHB traffic. It draws
less only in the top-level glue (0.7 uW), where the lanes' retire_valid
fans out. The virus's paired plane answers retire two tags on adjacent
cycles, so retire_valid toggles 0.25 times a cycle against 0.5 in the
sustained run.

Three changes to the virus test would make it draw more: AHB reads and
writes of alternating patterns during the window, retire pairs offset by
one beat so that their strobes do not merge, and a second window with host
ready dropped one cycle in N, so that the lanes' tail registers load (their
gates are shut in both runs). The bench was not changed.

9 Consequence for R09
=====================

The corrected method was also run on a copy of R09's placed database
(taken from the running flow at 06:37) with bumps made by ``bumps.py``
from R09's floorplan, and on R08's placed database for reference. Neither
has a clock tree, so about 20 mW of tree and repair power is missing. The
following table gives the results.

.. table::

   =====================  ==========  ============================  ================
   Database               Power (mW)  VDD drop                      VSS rise
   =====================  ==========  ============================  ================
   R08 placed             102.93      1.78% at scoreboard 0         2.54% at word 0
   R08 routed, sign-off   122.57      2.34%                         2.68%
   R09 placed             102.81      2.94% at (11.37, 68.85) um    1.48%
   =====================  ==========  ============================  ================

The R09 worst point is a clock gate of the intake, and the worst point that
is not a clock gate reads 2.92% beside it, at the west edge next to word 0.
The R09 run used the virus dump of R08's RTL, which drives 24,433 of R09's
pins.

Centring the parent store on the VSS bump at (27.2, 62.1) um moved its
28 mW from the VSS side to the VDD side, whose nearest bumps are about
48 um away. The earlier study saw only 8 mW there (four macros at 2.0 mW),
so it judged the VDD cost at 0.5 mV. R09's routed VDD drop is likely to
read above the 2.4% limit.

10 Not checked
==============

- The placed-database figures of "R08: Clock tree to GDS and sign-off"
  (section 4) and the own IR rows of "RSJ Runs" came from the old method and were not rerun on
  their databases. The 2.04% that chose R09's floorplan cannot be compared
  with sign-off.
- The own method was not compared with a gate-level simulation of the
  sustained workload, which sign-off does not run.
- Only TT was run. Current density was not judged.
- The attribution of unnamed cells to units by forward cone is approximate
  for shared logic such as the buffers of high-fanout nets.
