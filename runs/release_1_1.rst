..
   ==========================================================================
   release_1_1.rst: release run of rsj 1.1
   ==========================================================================

=========================
Release 1.1 of rsj
=========================

1 Release
=========

Release 1.1 is the layout of release 1.0 (run R12, variant ``eco_hold``)
with its hand-off views and records corrected. The RTL and the flow are
unchanged. The following table lists the changes.

=========  ================================================================
Commit     Change
=========  ================================================================
aa26d9f    early timing model at SS, TT and FF beside each late one, both
           compared with flat timing by ``check_timing_model.tcl``
0af1d38    one IR map a rail and workload, with run, power, scale, bumps
           and worst point
d496369    bench scenarios that catch mutants 0, 16, 91 and 97, and the
           argument for survivors 7, 28 and 107 in the testbench document
afb2cea    CI timed by part, its flow cut at pin placement;
           ``make release``; sign-off steps log wall time and peak memory
69738bb    stage and run times in the records say what ran beside them
=========  ================================================================

``make release`` runs ``make signoff`` with the sign-off run held to the
release bars (``--release``), so that one clean build gives both the flow
and the release run. ``--release`` cannot be combined with ``--record``, so
the release run compares its figures with the ``runs/signoff.csv`` of
R12's sign-off run.

2 Release run on the cached build
=================================

``make release`` ran on the cached build of R12, whose flow stages were
all up to date, from 09:19 to 10:38 on the tree of commit 69738bb, with no
other run on the machine. The views were unchanged, so the run consisted
of the three lanes of ``make signoff``. Every step passed, and the sign-off
run ended as follows.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  sdc          23 of 23 items passed, 3015 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1347 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rsj: 31 passed; not applicable: frozen, antenna, levels

The eighth fault is new: the early model at FF replaced by the late one,
which ``check_timing_model.tcl`` fails on 3,740 early arcs. The steps took
the following wall times, each from its ``signoff-step time`` line.

=======================================  =========  ===========
Step                                     Wall time  Peak memory
=======================================  =========  ===========
``make views`` (inputs unchanged)        7 s        0.2 GB
sign-off run with ``--release``          73.0 min   11.9 GB
``make ir-map-virus``                    10 s       0.7 GB
``make check-timing-model``              11.8 min   1.9 GB
``check_floorplan.py``                   54 s       0.5 GB
``make check-clock-tree``                11.2 min   2.2 GB
``make check-scan-flush``                9.0 min    1.2 GB
``make check-xprop``                     36 s       1.2 GB
``make ir-sustained``                    9.7 min    2.6 GB
whole target                             78.9 min   11.9 GB
=======================================  =========  ===========

The sign-off run's faults ran last, for 22 minutes. The views take 5.7
minutes when rebuilt, with five sessions side by side (13.2 minutes at the
former two).

This run shows the tree passing the release bars on R12's results. It is
not the release run of release 1.1, which must come from a clean build of
the release commit.

3 Clean run
===========

Release 1.1 is given once ``make release`` from a fresh clone of the
release commit, in an empty build folder and alone on the machine, ends
with every step passing. Run R13 (record R13) is that run, on commit
66ce523. The whole target takes longer than one eight-hour session on the
machine, so it ran in two parts on 2026-12-26 with the build folder kept:
synthesis through the first ECO pass with its report and GDS from 11:35
to 17:03 (stopped two minutes into the second ECO pass), then the second
ECO pass, the views and the three lanes of ``make signoff`` from 17:24 to
20:27, 8 h 31 min in all. It rebuilt R09's flow results, both of R12's ECO
passes and the seven committed views byte for byte (time stamps of the
extraction and GDS aside), and every step passed. Its release run ended
as follows, with all 25 figures equal to those of section 2.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 12 s
   PASS  faults       8 of 8 items passed, 1378 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rsj: 31 passed; not applicable: frozen, antenna, levels

Release 1.1 is given: commit 66ce523, run R13, tag ``release-1.1``.
