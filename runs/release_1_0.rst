..
   ==========================================================================
   release_1_0.rst: release run of rsj 1.0
   ==========================================================================

=========================
Release 1.0 of rsj
=========================

1 Release
=========

Release 1.0 is the layout of run R12 (record R12):
the second ECO pass (variant ``eco_hold``) on R09's routed database, with
the RTL of commit 486bec8, the flow of commit cd2f6ce and the views and
records of commit 801955f. The views under ``views/`` (LEF abstract,
Liberty models at SS, TT and FF) were built from it by ``make views``.

2 Release run
=============

``signoff run signoff/rsj.toml -j 8 --release --out build/signoff/release``
ran from 23:06 to 00:11 on the same tree as R12's sign-off run, with
``signoff/pending`` empty and no other run beside it in the build logs. It
applies the release bars: nothing may be open, the figures are compared
with ``runs/signoff.csv`` of R12's run, and the seven faults marked for
release are planted in a copy of the project, each of which must make its
own check fail. Every check passed except the planted faults:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 634 s
   PASS  ir           2 of 2 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2013 s
   PASS  clocks       16 of 16 items passed, 3148 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   ERROR faults       6 of 7 items passed, 715 s
           error clock_centre_buffer_downsized: the command fails without the fault: check_clock_tree: FAIL
   SIGNOFF FAIL rsj (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The fault ``clock_centre_buffer_downsized`` runs ``check_clock_tree.tcl``
on R09's clock-tree database (``base/4_cts.odb``) with placement
parasitics, and that database fails the check unplanted: skew 90.9 ps
against 80 ps at SS in ``func``. It is the tree that the ECO stage's skid
swaps correct on the routed layout, where the check passes (72.7 ps in
R12). The fault must therefore be planted on the database that sign-off
reads, with its extraction. The other six faults failed their checks as
planted, and passed clean.

Release 1.0 is therefore not given: the block is signed off (R12's
sign-off run, SIGNOFF PASS), but its release run fails on this fault entry.

The entry now plants the fault in the final database and runs the check
with its extraction (``signoff/rsj_faults.toml``). Run by hand on a copy of
R12's database, the planted check reads insertion 405.3 ps and skew
163.6 ps at SS and fails, naming insertion; unplanted, the same command is
the own check of section 5 of record R12, which passes.

3 Second release run
====================

The release run was repeated with the new entry, on the tree of commit
98a9e00 (``--out build/signoff/release2``, from 00:18 to 01:37), with only
the hand check of the planted fault of section 2 beside it until 00:26
(``build/r12/fault/check.log``). Its verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 645 s
   PASS  ir           2 of 2 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 1812 s
   PASS  clocks       16 of 16 items passed, 3329 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 1372 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rsj: 31 passed; not applicable: frozen, antenna, levels

Release 1.0 is this layout, the views committed at 6c81157 and the tree of
commit 98a9e00.

4 Not run
=========

``make signoff`` was not run as one command from a clean checkout: a full
rebuild takes the flow from synthesis (about 6 hours at 8 threads) and
both ECO passes (about 2.5 hours). These were estimates, and what ran
beside the runs they rest on was not recorded with them. Run R13 later
measured the flow alone on the machine: 3 h 36 min from synthesis to the
first GDS, and 1 h 46 min for the first ECO pass with its report and GDS
(record R13, section 2). R09's and R12's
stage times, with what ran beside each, are in section 2 of the run
table. R12's steps ran through make on the cached build, in the order that
``make signoff`` gives them.
