..
   ==========================================================================
   README.rst: table of implementation runs of rsj
   ==========================================================================

========
RSJ Runs
========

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
=====  ==============================  =========  ==========  =========  =========  ===========  ========  ==========  ===========================

The placement areas include taps and the buffers added by repair.
``signoff.csv`` holds the figures of R12's sign-off run, written by
``signoff run --record``; later runs are compared with it. Its cell area
(14,374 um2) is sign-off's, without taps.
