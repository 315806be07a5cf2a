..
   ==========================================================================
   README.rst: table of implementation runs of rsj
   ==========================================================================

========
RSJ Runs
========

1 Run table
===========

Every run that decided something has a record in this folder. The
following table lists them. WNS and TNS are setup at SS in ``func``, hold
at FF, and the area is the cell area without macros. A dash marks a figure
that the stage does not produce.

=====  ==============================  =========  ==========  =========  =========  ===========  ========  ==========  ===========================
Run    Record                          Reached    WNS (ps)    TNS (ps)   Hold (ps)  GR overflow  DRC       Area (um2)  Commit
=====  ==============================  =========  ==========  =========  =========  ===========  ========  ==========  ===========================
R01    r01_trial_synthesis.rst         synthesis  \-          \-         \-         \-           \-        11,928      4ea5bf7 (128 slots)
R01    r01_trial_synthesis.rst         synthesis  \-          \-         \-         \-           \-        11,587      4ea5bf7 (96 slots)
R02    r02_ir_estimate.rst             floorplan  \-          \-         \-         \-           \-        \-          cb19d14
R03a   r03_first_placement.rst         placement  -0.5        -0.7       not run    \-           \-        13,867      4ea5bf7
R03b   r03_first_placement.rst         placement  +0.5        0.0        not run    \-           \-        13,963      working copy, 128 slots
R04    r04_placement_96.rst            placement  +10.6       0.0        +1.3         \-           \-        13,615      cb19d14 (96 slots)
R05    r05_clock_tree.rst              global rt  -20.0       \-         repaired   0            \-        15,419      c5b419f (CTS area)
R06    r06_clock_tree_balanced.rst     CTS        +2.0        0.0        +4.4       \-           \-        14,531      dc2d42c
R06    r06_clock_tree_balanced.rst     global rt  -7.2        -216       +4.8       0            \-        14,574      dc2d42c (flow's figures)
R06    r06_clock_tree_balanced.rst     detail rt  \-          \-         \-         0            stopped   \-          dc2d42c (DRT-0255, 15 pins)
R07    r07_first_full_pass.rst         CTS        +0.8        \-         +3.9       \-           \-        \-          7145480 (16,355 um2 design)
R07    r07_first_full_pass.rst         global rt  -22.5       \-         +4.9       0            \-        \-          7145480 (flow's figures)
R07    r07_first_full_pass.rst         detail rt  \-          \-         \-         0            137 (p6)  \-          7145480 (NDR widths)
R08a   r08_routed_pass.rst             CTS        -4.7        \-         +2.8       \-           \-        \-          9505f4c (stopped)
R08    r08_routed_pass.rst             CTS        -4.7        \-         +2.8       \-           \-        \-          4c03ce0
R08    r08_routed_pass.rst             global rt  -11.0       \-         +5.0       0            \-        16,945      4c03ce0 (flow's figures)
R08    r08_routed_pass.rst             detail rt  \-          \-         \-         0            0 (p6)    \-          4c03ce0
R08    r08_routed_pass.rst             sign-off   -38.3       -201       -0.8       0            pass      14,698      4c03ce0 (equiv fails)
R08b   r08b_ir_method.rst              IR method  \-          \-         \-         \-           \-        \-          85bd686 (own IR = sign-off)
R09    r09_closure_pass.rst            placement  +3.2        0.0        \-         \-           \-        13,593      117dcbe (50.9%)
R09    r09_closure_pass.rst            CTS        +0.7        0.0        +1.9       \-           \-        14,514      117dcbe (5,776 hold bufs)
R09    r09_closure_pass.rst            global rt  -8.7        \-         +2.1       0            \-        \-          117dcbe (flow's figures)
R09    r09_closure_pass.rst            detail rt  \-          \-         \-         0            0 (p7)    \-          117dcbe (2 h 27 min)
R09    r09_closure_pass.rst            sign-off   -3.5        -7.2       -3.8       0            pass      14,606      117dcbe (audits unfinished)
R10    r10_eco_stage.rst               ECO        +1.0        0.0        +0.7       \-           0 (p3)    14,616      1ad3f82 (stage's figures)
R10    r10_eco_stage.rst               sign-off   -0.8        -1.1       +0.7       \-           pass      14,616      1ad3f82 (audits unfinished)
R11    r10_eco_stage.rst               ECO        +13.8       0.0        +0.1       \-           0 (p3)    \-          f368748 (stage's figures, not signed off)
R11    r10_eco_stage.rst               ECO        +13.8       0.0        +0.7       \-           0 (p3)    14,616      f368748 (final report's records)
R12    r12_hold_recovery.rst           ECO 1      +14.5       0.0        -24.8      \-           0 (p4)    14,508      0c1ea1a (records; 1,508 hold bufs removed)
R12    r12_hold_recovery.rst           ECO 2      +15.5       0.0        +0.1       \-           0 (p3)    14,513      cd2f6ce (records)
R12    r12_hold_recovery.rst           sign-off   +15.5       0.0        +0.1       \-           pass      14,513      6c81157 (SIGNOFF PASS)
R12    release_1_1.rst                 release    +15.5       0.0        +0.1       \-           pass      14,513      69738bb (make release, cached)
R13    r13_clean_release.rst           global rt  \-          \-         \-         0            \-        \-          66ce523 (R09's results)
R13    r13_clean_release.rst           detail rt  \-          \-         \-         0            0 (p7)    \-          66ce523 (2 h 01 min alone)
R13    r13_clean_release.rst           ECO 1      +14.5       0.0        -24.8      \-           0 (p4)    14,508      66ce523 (R12's pass 1 lines)
R13    r13_clean_release.rst           ECO 2      +15.5       0.0        +0.1       \-           0 (p3)    14,513      66ce523 (R12's pass 2 lines)
R13    r13_clean_release.rst           release    +15.5       0.0        +0.1       \-           pass      14,513      66ce523 (SIGNOFF PASS, clean)
R14a   r14_recovery.rst                ECO        +16.8       0.0        +4.0       \-           stopped   \-          502f635 (pass's session; 706,903 in pass 1)
R14a   r14_recovery.rst                ECO        +16.8       0.0        +4.0       \-           stopped   \-          840d765 (pass's session; 774,030 in pass 1)
R14a   r14_recovery.rst                ECO        +15.3       0.0        +4.0       \-           stopped   \-          d1833e9 (pass's session; 1,209,056 in pass 1)
R14a   r14_recovery.rst                ECO        +15.3       0.0        +4.0       \-           stopped   \-          f677ed4 (pass's session; 3,809 after pass 1)
R14a   r14_recovery.rst                ECO        +16.8       0.0        +4.0       \-           stopped   13,926      a17e87b (pass's session; DRT-1231 twice)
R14b   r14_recovery.rst                global rt  +15.3       0.0        +8.0       0            \-        14,047      799413b (recovery at global route)
R14c   r14_recovery.rst                global rt  +15.0       0.0        +6.8       0            \-        14,074      trial: spare hold buffers, 11 ps
R14c   r14_recovery.rst                global rt  +15.1       0.0        +6.5       0            \-        14,068      trial: spare hold buffers, 8 ps
R14b   r14_recovery.rst                detail rt  \-          \-         \-         0            0 (p7)    \-          799413b (2 h 11 min, beside R14c)
R14b   r14_recovery.rst                ECO 1      +7.1        0.0        -4.6       \-           \-        14,047      3478166 (threshold voltage only)
R14b   r14_recovery.rst                ECO 2      +7.1        0.0        +2.1       \-           \-        14,047      6b35c23 (clock step, 7 clock buffers)
R14b   r14_recovery.rst                sign-off   +7.1        0.0        +2.1       \-           pass      14,047      6b35c23 (SIGNOFF PASS, --record)
R14b   r14_recovery.rst                release    +7.1        0.0        +2.1       \-           pass      14,047      f62d4ed (SIGNOFF PASS, cached build)
R15    r15_data_faults.rst             synthesis  \-          \-         \-         \-           \-        14,258      97bf201 (93,354 cells)
R15    r15_data_faults.rst             placement  +16.2       0.0        \-         \-           \-        13,733      97bf201 (51.4%)
R15    r15_data_faults.rst             global rt  +15.0       0.0        +4.0       0            \-        14,153      97bf201 (41.0 min, stage's figures)
R15    r15_data_faults.rst             detail rt  \-          \-         \-         0            0 (p7)    \-          97bf201 (1 h 05 min)
R15    r15_data_faults.rst             ECO 1      +8.4        0.0        +1.9       \-           \-        14,153      97bf201 (threshold voltage only)
R15    r15_data_faults.rst             sign-off   \-          \-         \-         \-           pass      14,153      1535b26 (SIGNOFF FAIL; slack passed)
R15    r15_data_faults.rst             ECO 2      +8.4        0.0        +1.9       \-           \-        14,153      1e63205 (slew step, 5 drivers)
R15    r15_data_faults.rst             sign-off   +8.3        0.0        +1.9       \-           pass      14,153      1e63205 (SIGNOFF FAIL: clocks, goals, record)
R16    r16_tree_and_bridge.rst         synthesis  \-          \-         \-         \-           \-        14,249      cd0f414 (93,056 cells)
R16    r16_tree_and_bridge.rst         placement  +32.4       0.0        \-         \-           \-        13,668      cd0f414 (51.1%)
R16    r16_tree_and_bridge.rst         global rt  +15.0       0.0        +6.1       \-           \-        13,963      a3f5cb8 (downsize 40 ps)
R16    r16_tree_and_bridge.rst         detail rt  \-          \-         \-         0            0 (p7)    \-          7b74c0e (1 h 07 min, alone)
R16    r16_tree_and_bridge.rst         split      \-          \-         \-         \-           213       \-          trial: route_split.tcl, not used
R16    r16_tree_and_bridge.rst         ECO 1      +10.6       0.0        +1.9       \-           \-        13,962      7b74c0e (threshold voltage only)
R16    r16_tree_and_bridge.rst         sign-off   +9.9        0.0        +1.9       \-           pass      13,962      edc7f30 (SIGNOFF FAIL: electrical)
R17    r17_fanout_bound.rst            global rt  +15.6       0.0        +8.0       \-           \-        14,045      9fac466 (fanout bound 64)
R17    r17_fanout_bound.rst            detail rt  \-          \-         \-         0            0 (p8)    \-          9fac466 (1 h 04 min, alone)
R17    r17_fanout_bound.rst            ECO 1      +6.1        0.0        +0.5       \-           \-        14,045      9fac466 (threshold voltage only)
R17    r17_fanout_bound.rst            sign-off   +6.1        0.0        +0.5       \-           pass      14,045      c7dab31 (SIGNOFF FAIL: goals hold)
R17    r17_fanout_bound.rst            ECO 2      +6.1        0.0        +2.0       \-           \-        14,045      02f7e80 (clock step, 2nd round)
R17    r17_fanout_bound.rst            sign-off   +6.1        0.0        +2.0       \-           pass      14,045      02f7e80 (SIGNOFF PASS, --record)
R17    r17_fanout_bound.rst            sign-off   +6.1        0.0        +2.0       0            0 (p8)    14,045      e7d4a53 (fresh clone, PASS)
=====  ==============================  =========  ==========  =========  =========  ===========  ========  ==========  ===========================

The placement areas include taps and the buffers added by repair.
``signoff.csv`` holds the figures of R17's sign-off run (commit 02f7e80),
written by ``signoff run --record``; later runs are compared with it. Its
cell area (13,905 um2) is sign-off's, without taps.
R17's last row is the run rebuilt from a fresh clone by ``make eco`` and
``make signoff`` in 3 h 22 min at 8 threads (record R17, section 7).

The routing time in R09's detailed-route row was taken while other runs
shared the machine (section 2).

2 Stage times
=============

The machine has 15 cores, and most stages of R09 and R12 ran beside other
work, so their wall times can overstate what a stage needs alone. The
following table gives each stage's span, wall time, peak memory and what
else ran on the machine meanwhile. Spans and wall times come from the ORFS
step logs of the ``base``, ``eco`` and ``eco_hold`` variants
(``build/flow/logs/asap7/rsj/``), whose last line gives the elapsed time
and whose modification time marks the end, and from ``build/eco_r12.log``,
``build/eco_r12b.log`` and the logs under ``build/signoff``. What ran
beside a stage was read the same way from the other logs of the build
cache (``build/*.log``, ``build/signoff``, ``build/ir_study2``,
``build/ir_method``, ``build/eco_dev``, ``build/faults_dev`` and the like),
so a run that wrote nothing there is not seen. Peak memory is the step
log's maximum resident size in MB of 1,024 KB, as OpenROAD prints it. For
the ECO passes it is the router's peak line, which the passes print as
40.3 GB.

===  ======================  ==============  ===============  =========  ================================================
Run  Stage                   Span            Wall time        Peak (MB)  Beside it
===  ======================  ==============  ===============  =========  ================================================
R09  Synthesis               05:34 to 05:45  10 min 10 s      887        sign-off's function checks (to 05:43) and a
                                                                         mutants run (from 05:43), a bench run, own IR
                                                                         method sessions, hold analysis, view and
                                                                         fault-check trials
R09  Floorplan               06:02 to 06:06  4 min 00 s       1,248      the ECO stage's test on R08 (4 threads), a
                                                                         router trial on a cropped database, own IR
                                                                         method sessions, fault-check trials
R09  Placement               06:06 to 06:38  32 min 20 s      2,071      the ECO test on R08 (to 06:36, 17 GB at its
                                                                         stop), a clock-tree trial on R08's placement
                                                                         (06:06 to 06:30), the router trial (to 06:26),
                                                                         own IR method sessions, the faults-only sign-off
                                                                         run on R08 (from 06:33)
R09  Clock tree              06:39 to 06:52  12 min 46 s      2,545      the faults-only sign-off run on R08 (to 06:54),
                                                                         the ECO tail test on R08 and its final report
                                                                         (06:37 to 06:59), own IR method sessions,
                                                                         timing-model trials
R09  Global route            06:58 to 07:33  34 min 03 s      3,665      the own IR study on R09's placement (2-thread
                                                                         sessions from 07:03), hold analysis (07:11 to
                                                                         07:23), view and timing-model trials on R08 (to
                                                                         07:19), clock-tree records and equiv (to 07:03)
R09  Detailed route          07:34 to 10:04  2 h 30 min 19 s  38,635     the IR study's sessions until its memory
                                                                         watchdog stopped them at 08:45, sign-off's early
                                                                         check (07:39 to 07:48); none after 08:45
R09  (its routing)           07:35 to 10:02  2 h 26 min 38 s  38,635     as above
R09  Fill, report, GDS       10:04 to 10:29  24 min 30 s      4,675      four IR study cases (2 threads, 10:04 to 10:30)
R09  Sign-off                from 10:31      not ended        \-         own checks on the routed database (10:31 to
                                                                         11:41), the IR study's last two cases (to 10:47)
R12  ECO pass 1              19:07 to 20:28  81.0 min         41,315     none
R12  (its routing)           19:18 to 20:24  1 h 06 min 48 s  41,315     none
R12  Report and GDS, pass 1  20:28 to 20:44  15 min 09 s      4,643      a hold-path session (20:29 to 20:32), ECO pass 2
                                                                         from 20:34
R12  ECO pass 2              20:34 to 21:51  76.5 min         41,222     pass 1's report, GDS and records (to 20:44),
                                                                         bench runs for the IR maps (20:45), Python runs
                                                                         (20:48 to 20:55)
R12  (its routing)           20:43 to 21:47  1 h 03 min 30 s  41,222     the runs above from 20:43 to 20:55
R12  Report and GDS, pass 2  21:51 to 21:59  about 8 min      \-         none; the report was stopped once its final
                                                                         files were written
R12  Views                   22:00 to 22:07  6 min 37 s       \-         own sustained and virus IR maps (4 threads each,
                                                                         to 22:09), the layout picture (22:01)
R12  Sign-off                22:10 to 23:01  51 min 24 s      \-         own checks (to 22:29), timing-model check (to
                                                                         22:20), a power-by-unit table and IR picture
                                                                         (22:10 to 22:13), virus IR map (to 22:38)
R12  (its timing audits)     22:20 to 23:01  41 min 04 s      \-         scan flush and four-state run (to 22:29), the
                                                                         rest of sign-off, virus IR map
R12  Release run             23:06 to 00:11  64 min 44 s      \-         none
R12  Second release run      00:18 to 01:37  78 min 42 s      \-         hand check of the planted fault (to 00:26)
===  ======================  ==============  ===============  =========  ================================================

"None" means that no other run appears in the build logs for that span.
R09's floorplan ran twice (the first from 05:45 to 05:51); the row gives
the run whose database the later stages read. R09's sign-off run had not
ended when its record was written at 11:47, and when it stopped was not
recorded. A run of the flow from synthesis through both ECO passes, the views
and the release run, alone on the machine, is R13: its stage times are in
its record (section 2).
