..
   ==========================================================================
   r01_trial_synthesis.rst: trial synthesis at 128 and 96 slots
   ==========================================================================

==========================
R01 Trial Synthesis
==========================

1 Purpose
=========

The first synthesis of the full RTL sets ``PARENT_SLOTS``. The plan takes the
value at or above the lifetime floor that comes nearest 48,000 placed cells.

2 Run
=====

``make synth`` and ``make synth PARENT_SLOTS=96`` on the RTL of commit
4ea5bf7, with the settings of ``flow/config.mk`` as committed in cb19d14
(slang front end, empty adder map, ``-noabc`` with ABC's delay script at
1,111 ps, LVT, RVT and SLVT). The tool's own lines, from
``synth_stat.txt``:

.. code-block:: text

   PARENT_SLOTS 128:   92623 1.42E+04 cells
                       18731  5461.96   DFFHQNx1_ASAP7_75t_L
                       Chip area for module '\rsj': 14175.037400
   PARENT_SLOTS 96:    89936 1.38E+04 cells
                       18443 5.38E+03   DFFHQNx1_ASAP7_75t_L
                       Chip area for module '\rsj': 13833.588380

3 Results
=========

The following table compares the two ends of the range with the plan.

=================  ===========  ===========  ===========
Figure             Plan         128 slots    96 slots
=================  ===========  ===========  ===========
Cells              48,000       92,623       89,936
Flops              13,400       18,731       18,443
Cell area (um2)    9,100        11,928       11,587
=================  ===========  ===========  ===========

Cell area excludes the 2,247 um2 of the eight macros.

4 Diagnosis
===========

The block is about twice the planned cell count at either end, because the
flops per lane exceed the plan's estimate. Each lane holds seven 256-bit
beats (two input skid entries, J0, J1, J2 and the two host skid entries),
about 2,200 flops, and each tag table 1,319. The slot count moves 288
flops and about 2,700 cells, which confirms the plan's R13 finding that the
slots move area little.

5 Decision
==========

``PARENT_SLOTS`` is set to 96, the value nearer 48,000 cells. The block's
own latency measured by the slot-limit bench run is about 20 cycles, so a
64-cycle round trip needs 84 slots, and 96 keeps one read a cycle (bench
runs ``sustained`` and ``virus`` at 96 slots: 4.000 beats, 1.000 issue and
1.000 completion per cycle). No function was cut to approach the cell
estimate. The outline was enlarged to the measured area (R03).
