..
   ==========================================================================
   r05_clock_tree.rst: first clock tree and global route
   ==========================================================================

==================================
R05 First Clock Tree and Route
==================================

1 Purpose
=========

The first pass of the clock tree and global route on the placed database
of R04, to see each class of violation once before detailed routing.

2 Run
=====

``make -o place finish NUM_CORES=8`` from 07:32, on the database of R04
(commit cb19d14) with the hooks of commit c5b419f: a pre-placed trunk of
three buffers from the south-west pin to the die centre, a two-level
H-tree to four quadrant taps, ``clock_tree_synthesis -clk_nets`` below the
taps on M5 with SLVT ``BUFx12f``, gates fed one level above the taps, and
the macro clock pins hung on the register tree after CTS. At 09:20 the run
was still in the incremental global route after hold repair, so detailed
routing, the GDS and the routed figures are not in this record. Three
clock-tree trials in scratch variants (07:32 to 08:05), the clock-tree
records and check (to 07:52 and 08:02) and the placement records (to
08:20) ran beside it. The setup repair at global route (3,095 s, ending at
08:55 in ``build/flow/logs/cts_route_base.log``) had only the end of the
last trial and the placement records beside it.

3 Results
=========

Setup is at SS and hold at FF in ``func``, one corner a session, with
placement parasitics for place and CTS. The following table gives the
stages reached.

=============  ===============  ===============  ===========  =========  ==========
Stage          Setup WNS/TNS    Hold WNS/TNS     GR overflow  Cells      Area (um2)
=============  ===============  ===============  ===========  =========  ==========
place (R04)    +10.6 / 0 ps     +1.3 / 0 ps      \-           98,691     13,615
cts            -11.7 / -206 ps  -21.7 / -1670    \-           118,988    15,419
global route   -20.0 ps         repaired         0            \-         \-
=============  ===============  ===============  ===========  =========  ==========

The global-route setup figure is the flow's own, with both corners loaded,
and its worst endpoint is a scan-enable pin, which sign-off times in the
``shift`` mode at 10 ns. The clock tree, from ``scripts/check_clock_tree.tcl``
on the CTS database with placement parasitics:

=========  ======  ==================  ===========  ===========
Corner     Mode    core_clk insertion  Skew         Pin slew
=========  ======  ==================  ===========  ===========
slow       func    314.2 ps            80.9 ps      \-
fast       func    215.8 ps            62.5 ps      \-
typical    func    248.3 ps            67.7 ps      33.7 ps
=========  ======  ==================  ===========  ===========

The tool's own lines:

.. code-block:: text

   cts_tree: 3 trunk buffers, 4 taps, 7436 registers, 45 gates, 16 macro clock pins
    132.81  314.13 latency
   worst slack max -135.25          (before repair)
   [INFO RSZ-0046] Found 13877 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17857 hold buffers.
   worst slack max -9.73            (after repair and detailed placement)
   worst slack min -21.69
   [INFO GRT-0096] Final congestion report:
   Total          4599614       1285002           27.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 940029 um
   check_clock_tree: FAIL

4 Diagnosis
===========

Insertion is inside the 350 ps limit but above the plan's 300 ps, and the
slow-corner skew misses the 80 ps limit by 0.9 ps. The spread between the
four quadrant branches is the cause. It also made hold repair insert 17,857
buffers (cells rose from 98,691 to 118,988), and some port registers run
about 45 ps behind the mean at the fast corner, against the 30 ps that
sign-off allows. The fix for the next run is to balance the quadrant taps
by their measured sub-tree latency before the leaf trees are built, and to
give the branches equal sink counts, instead of adding delay after CTS
(which was tried on a scratch copy and did not reduce skew).

5 Not checked
=============

Detailed routing, antenna repair, fill, the GDS, the routed clock figures
and the full sign-off run were not reached. The trunk is pre-placed but its
layers are left to the router within M4 to M7. In ``shift`` the clock
figures cover only the 7,460 registers behind no gate, because a gate
whose SE is held at 1 passes no edge in OpenSTA. The place-stage report
script stopped with an error ("Invalid method", line 46) in this session,
which is why the run was started with ``-o place``.
