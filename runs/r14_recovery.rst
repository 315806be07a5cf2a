..
   ==========================================================================
   r14_recovery.rst: runs R14a and R14, area and power recovery in one pass
   ==========================================================================

===============================================
R14: Area and Power Recovery in One ECO Pass
===============================================

1 Purpose
=========

Release 1.1 (run R12, rebuilt clean as R13) is signed off with 121.79 mW
at the virus window, 14,374.4 um2 of cells, +15.5 ps of setup at SS and
+0.1 ps of hold at FF, after two ECO passes with a detailed route each.
This record covers the recovery pass of release 1.2: what the released
layout was measured to hold (section 2), the trials of the new pass
without routing (section 3), the pass with its detailed route on R09's
routed database (run R14a, sections 4.1 to 4.5), the recovery moved to
the global-route stage ahead of the flow's one detailed route (run R14b,
section 4.6) and its sign-off (section 5). The
RTL is unchanged. The targets are the goals that ``signoff/rsj.toml``
adds to the locked limits: power at most 118.1 mW, cell area at most
13,943 um2, hold at least +1 ps and setup at least 0 ps, one ECO pass with
a detailed route, and a clean ``make release`` within six hours (run R14,
not yet run).

2 Measurements on the released layout
=====================================

Everything in this section was read on R13's final database
(``eco_hold/6_final.odb`` and its extraction), which equals R12's byte for
byte (record R13, section 3).

2.1 Power by class and by cell
------------------------------

``scripts/power_units.py`` on the per-instance power of R13's release run
(sign-off's ``power/instances.tsv``, virus window) and of R13's own
sustained run:

=======  ==============  ==================
Class    Virus (mW)      Sustained (mW)
=======  ==============  ==================
clock    16.910          16.912
flop     27.320          21.034
macro    56.357          55.794
logic    21.206          9.636
total    121.793         103.377
=======  ==============  ==================

The macros' figure holds 2.0 mW a macro from the specification on top of
their Liberty power (40.36 mW), whose internal power tables are flat, so
nothing in the layout moves it. The largest cell groups of the virus
window, summed from the same file:

=======================  =========  ==========  =================================
Cell                     Instances  Power (mW)  Role
=======================  =========  ==========  =================================
SDFHx1_ASAP7_75t_L       18,578     27.32       every register (24.71 internal)
BUFx12f_ASAP7_75t_SL     1,398      16.18       clock tree (11.73 in 995 leaves)
BUFx2_ASAP7_75t_L        5,890      6.08        port and repair buffers
OA21x2_ASAP7_75t_R       4,320      2.86        logic
BUFx2_ASAP7_75t_R        5,437      2.83        hold buffers
INVx1_ASAP7_75t_R        11,905     2.73        logic
=======================  =========  ==========  =================================

Leakage is 0.22 mW of the standard cells at TT (0.15 in SLVT), so a
threshold voltage swap saves power only through the cells' internal
energy, which the RVT and LVT tables give lower than the SLVT and LVT
ones. The following what-if sessions (``replace_cell`` on the final
database with its extraction, the own virus activity of ``make ir-virus``
at TT, ``report_power``) measured the levers that need no routing, since
a threshold voltage swap keeps the footprint:

==========================================  ==============  ============
Change                                      Own virus (mW)  Difference
==========================================  ==============  ============
as released                                 105.0           \-
every register from LVT to RVT              103.9           -1.1
and every clock buffer from SLVT to LVT     101.8           -2.1
the 1,202 SLVT buffers of clock and data    103.0           -2.0
nets that drive register pins, to LVT
==========================================  ==============  ============

(The own figure leaves out the specification's 16 mW for the macros.)
At SS an RVT SDFHx1 is 21 ps slower from clock to output than the LVT one
and needs 11 ps more setup; at FF it is 7 ps slower from clock to output,
which adds that much hold slack to every path that it launches. Its clock
pin loads 3% less. With the leaf clock buffers (those that drive register
or macro clock pins, 1,155) in LVT, ``check_clock_tree.tcl`` on the
released extraction read 326.4 ps of insertion and 75.9 ps of skew at SS
in the functional mode (317.1 and 72.8 as released; limits 350 and 80),
and every corner and mode passed.

2.2 Hold buffers by cause
-------------------------

``make hold-causes`` (``scripts/hold_causes.tcl`` and ``.py``, new) reads
the worst hold path at FF through each hold buffer, with the flow
constraints (scan free, as the flow's hold repair reads them), and puts
the buffer in the first class that fits (the script's header defines
them). On the released layout, 16.8 minutes:

=======  =======  ========  =========  ==========  ===========  =====
Class    Buffers  Area      Endpoints  Skew (ps)   Deficit      Spare
                  (um2)                            (ps)
=======  =======  ========  =========  ==========  ===========  =====
port     2,046    149.2     1,274      \-          15.0         598
macro    976      71.2      294        69.0        40.8         190
scan     976      71.2      700        40.0        12.6         298
skid     871      63.5      679        45.1        2.6          384
skew     568      41.4      512        42.5        3.8          249
short    0        0.0       0          \-          \-           0
total    5,437    396.4     3,459                               1,719
=======  =======  ========  =========  ==========  ===========  =====

Skew is the mean of the capture clock's arrival less the launch clock's;
the deficit is the mean delay of the hold buffers on the path less its
slack, what the path would lack without them; spare counts the buffers
whose path has more slack than the buffer's own delay. No path needs its
buffers for a reason other than the five named: every register-to-register
path that is neither a scan link nor touches a skid register or a macro
is short only by the skew between its leaves. The port paths are set by
the specification (every input and output budget has a minimum of 0 ns
from the mean clock arrival), the macro paths by the register file's hold
time of 50 ps at its data pins, both of which no layout change removes;
the scan, skid and skew classes shrink with a later launch, such as an
RVT register's.

2.3 The gap on the merged nets
------------------------------

R12's first pass read hold +1.0 ps in its session and -24.8 ps on the
extraction of its result; the record of R12 (section 2.2) took the
session's parasitics of the merged nets for global-route estimates. They
were not. The first pass was run again on R09's routed database up to its
repairs, with the arrivals at every load of the merged nets written out,
and the same pins were read on R12's first-pass extraction (R13's
``eco/6_final``); 2,063 pins were timed in every session (the 268 merged
nets named as bus bits, such as ``desc_data[101]``, were not found by
name in the session and are left out):

.. code-block:: text

   eco: 1508 of 3886 hold buffers with over 15 ps of hold slack removed
   Found 1054 unannotated drivers.
   Found 1503 partially unannotated drivers.
   repair_design -slew_margin 10 -cap_margin 10 -verbose
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   ...
   eco repaired setup SS    15.1 ps (TNS      0.0)  hold FF    1.0 ps ...
   Found 1054 unannotated drivers.
   Found 1808 partially unannotated drivers.

The session never had an estimate source: ``estimate_parasitics`` was
not called, the kit has no wire load model, and the resizer kept the SPEF
on every net that it changed. A merged net therefore carried the SPEF
network of one of its halves, without the loads that the removal moved
onto it (1,503 partially annotated drivers, 1,808 after the repairs), and
a new net carried nothing (the 1,054 unannotated drivers are the same
before and after and are nets without wires). Arrivals at the merged
nets' loads, session less extraction, in ps:

==================================  ======  =====  =====  ======  =====  =====  =====
Parasitics of the changed nets      min     1%     5%     median  95%    99%    max
==================================  ======  =====  =====  ======  =====  =====  =====
R12's session (stale SPEF)          -34.9   -11.6  -3.8   -1.4    7.8    30.8   57.6
estimated from placement            -29.6   -10.4  -1.0   0.0     0.3    1.0    2.2
==================================  ======  =====  =====  ======  =====  =====  =====

The second row was read on the same extracted database, with the SPEF of
every net but the 1,733 changed ones that the extraction and the netlist
name alike, whose parasitics came from ``estimate_parasitics -placement
-spef_file`` (platform wire RC). In R12's session 219 loads arrived more
than 3 ps later than on the extraction, up to 57.6 ps on the parent store
paths; with placement estimates none did, and the latest was 2.2 ps
later. Of the 100 merged-net loads that fail hold on the extraction
(-24.8 ps worst), the session read every one passing (+1.5 to +52.3 ps)
and the placement estimate every one failing (-25.7 to -1.2 ps).

The scripts of this section and of section 2.1 are in ``scripts/study``
(a patch of release 1.1's ``eco.tcl`` that writes the session's pins,
the arrival, estimate and hybrid-SPEF scripts, the comparison, the power
what-if and the leaf swap), each with the variables it reads; they ran
once, on the databases named above, and are not part of the flow. Each
runs alone, so they repeat the library loading and the earliest-arrival
reader of the flow's scripts (``duplicates`` lists three such pairs).
``merged_nets_compare.py`` prints the table above from the three pin
files.

The new pass therefore makes placement the resizer's estimate source
before it changes anything (``estimate_parasitics -placement``, then the
SPEF read again, so that untouched nets keep the extraction), and keeps a
hold margin of 3 ps, above the 2.2 ps by which an estimate arrived late.

3 Trials without routing
========================

``make eco-dry`` runs the pass on R09's routed database (``base``
variant) up to its repairs and writes the database without legalizing or
routing it, in 14 to 20 minutes. Seven trials on 2026-12-26, at 7 or 5
threads with up to three side by side (their results do not depend on
the thread count, which was not checked), judged the changes one at a
time. Each
began with the leaf clock buffers in LVT, the skid swaps of R12 and the
registers in RVT where the setup slack at their output and data pins
exceeded 47 ps (the 21 ps and 11 ps penalties and the 15 ps margin):
17,344 of 18,578 registers. The figures are the pass's own (setup at SS,
hold at FF on SPEF and placement estimates), and cell area and power come
from one session a database (``estimate_parasitics -placement`` on every
net, the own virus activity at TT, ``report_power``), which read the
released layout as 14,374.4 um2 and 104.2 mW.

=====  =============================================  =======  =====  =====  =========  =========  ======
Trial  Change                                         Setup    Hold   Slew   Instances  Cells      Power
                                                      (ps)     (ps)   pins              (um2)      (mW)
=====  =============================================  =======  =====  =====  =========  =========  ======
A      hold buffers removed by slack (5 ps kept),     +15.3    +3.0   6      104,682    14,278.1   100.8
       BUFx2 for hold repair
B      A with ``repair_timing -recover_power 100``    \-       \-     \-     \-         \-         \-
C      A with the HB delay cells for hold repair      +15.3    +3.0   6      104,675    \-         \-
D      every hold buffer removed, HB cells            +14.2    +3.0   6      102,887    \-         \-
E      C with smaller logic cells (60 ps), unguarded  +15.0    +3.0   6      104,929    \-         \-
F1     D, registers whose output net would come       +14.2    +3.0   0      102,887    14,214.6   99.7
       within 10% of the slew limit kept in LVT
F2     F1 with smaller logic cells, guarded           +16.8    +3.1   0      102,863    13,775.4   99.0
=====  =============================================  =======  =====  =====  =========  =========  ======

- A removed 2,668 of 6,708 hold buffers and hold repair added 64. The 6
  slew pins that remained (up to 360 ps against 320 at SS) sat on the
  output nets of registers that had gone to RVT, which the resizer may not
  resize (``DONT_USE_CELLS`` bars SDF*); F1's guard sends 2 registers back
  to LVT and leaves none.
- B stopped with a segmentation fault in ``RecoverPower::recoverPower``;
  power recovery by the resizer was not tried again.
- C took 57 hold cells where A took 64 buffers. D removed all 6,708 and
  hold repair inserted 2,309 cells for 3,179 endpoints: 1,795 instances
  fewer than A. D's session stopped at its last line because
  ``eco.tcl`` was edited while it ran (OpenROAD reads its script as it
  goes), so it wrote no database; F1 repeats it.
- E swapped 14,168 cells whose output slack exceeded 60 ps and read setup
  at -152.7 ps with 537 slew pins after the swaps; its repairs mended
  them, but F2's guard (undo a swap where the output's slack falls under
  60 ps or its net comes within 10% of the slew limit, three rounds: 576,
  20 and 0 undone) starts the repairs from -8.6 ps and no new slew pin.
  F2 keeps 13,572 smaller cells, and its 2,290 hold cells are all
  HB4xp67 (the delay cell of the most delay, 45 to 52 ps at FF).

F2 is the pass run in R14a (section 4), with 4 ps of hold margin where
the trials kept 3.

4 The pass with its detailed route (R14a)
=========================================

R14a is ``make eco`` in a worktree of the commit under test, with the
build cache of R09 and R12 (every stage up to the detailed route skipped
as unchanged), at 8 threads, alone on the machine.

4.1 First and second attempts: smaller cells
--------------------------------------------

The first attempt (commit 502f635, trial F2 with 4 ps of hold margin)
started at 22:38 on 2026-12-26. Its lines up to the route:

.. code-block:: text

   eco: 1155 leaf clock buffers swapped from SLVT to LVT
   eco: 5 skid clock cells swapped to a slower threshold voltage
   eco: 2 registers kept in LVT for the slew of their output net
   eco: 17342 registers swapped from LVT to RVT
   eco: 13572 logic cells swapped to a smaller drive strength
   eco swapped setup SS    -8.6 ps (TNS    -33.0)  hold FF   -0.3 ps  slew pins    6 ...
   eco: 6708 hold buffers removed
   eco recovered setup SS    -8.6 ps (TNS    -33.0)  hold FF  -51.2 ps  slew pins    6 ...
   eco repaired setup SS    16.8 ps (TNS      0.0)  hold FF    4.0 ps  slew pins    0 ...
   eco: 36663 nets changed, 28344 wires destroyed

Hold repair inserted 2,401 HB4xp67 cells for 3,290 endpoints. The
detailed route's first pass then read 0 violations at 20% of the die and
706,903 from 30% to 50% (24 minutes in, 39 GB), against 5,551 at 30% in
R09's full route. Of the router's 5,161 "marker bloat" warnings, 5,093
named nets that the repairs had created (``net*``, the new cells' nets)
and 254 nets of the synthesized netlist. The attempt was stopped at 23:25,
since a pass that starts from several hundred thousand markers does not
end within the session; the cells or the placement behind the markers
were not examined further. The legalization of that attempt kept no free
site beside the new cells, where the flow's own legalization keeps one on
each side.

The second attempt (commit 840d765, started at 23:27) kept the smaller
cells and the registers' swaps, but removed hold buffers by slack again
(6 ps kept: 2,500 of 6,708 removed), repaired hold with BUFx2 (87 added)
and kept a free site on each side at legalization:

.. code-block:: text

   eco: 2500 of 6708 hold buffers removed (6600 with over 6 ps of hold slack)
   eco recovered setup SS    -8.6 ps (TNS    -33.0)  hold FF  -27.1 ps  slew pins    6 ...
   eco repaired setup SS    16.8 ps (TNS      0.0)  hold FF    4.0 ps  slew pins    0 ...
   eco: 31380 nets changed, 28804 wires destroyed

Its first routing pass read 774,030 violations at 30% of the die (13
minutes in), and it was stopped at 00:07. The router's 2,966 "marker
bloat" warnings named mostly ``net*`` nets again, the same names as in
the first attempt (``net18205``, ``net18284``, ``net18486``): nets that
R09's own tree and repair stages had created, not the pass's new cells.
So the HB cells were not the cause. What the two attempts share, against
R12's first pass, which routed with 2,833 markers after its first pass,
is the swaps to smaller cells (13,572, a footprint change on 28,000 nets)
and a start from ``5_route.odb`` rather than the final report's database:
R09's routed database leaves the supply pins of 184,209 instances open,
fill and decap cells, the 6,708 hold buffers and 5,891 port and repair
buffers among them, which the final report's ``global_connect`` closes.
Which of the two, if either, made the markers was not found then (section
4.3 found a third cause). The third attempt leaves the smaller cells out
and connects the supply pins on reading the database and again before the
route.

4.2 Third attempt: threshold voltages and hold buffers only
-----------------------------------------------------------

The third attempt (commit d1833e9, started at 00:08 on 2026-12-27)
connects the supply pins on reading the database and again before the
route, and leaves the smaller cells out. Its removal loop took 28 minutes
where the second attempt's took 9; the cause was not examined (the
supply nets, now connected to the buffers that are removed, are one
candidate). Its lines up to the route:

.. code-block:: text

   eco: 1155 leaf clock buffers swapped from SLVT to LVT
   eco: 5 skid clock cells swapped to a slower threshold voltage
   eco: 2 registers kept in LVT for the slew of their output net
   eco: 17342 registers swapped from LVT to RVT
   eco swapped setup SS   -13.0 ps (TNS   -128.8)  hold FF   -0.3 ps  slew pins    6 ...
   eco: 2428 of 6708 hold buffers removed (6602 with over 6 ps of hold slack)
   eco recovered setup SS   -13.0 ps (TNS   -127.6)  hold FF  -24.7 ps  slew pins    6 ...
   eco repaired setup SS    15.3 ps (TNS      0.0)  hold FF    4.0 ps  slew pins    0 ...
   eco: 2577 nets changed, 69 wires destroyed

Hold repair added 83 buffers; 104,941 instances remain (R12: 106,007).
The detailed route started at 01:03.

4.3 Why the first routing passes failed
---------------------------------------

All three attempts extracted the routed database in the pass's own session
(``extract_parasitics``, before any change); R12's pass read the SPEF that
the ORFS final report had written in another session. A session on R09's
routed database (``scripts/study/rcx_wires.tcl``) summed every net's wire
before and after the extraction:

.. code-block:: text

   before: 103459 wires, length 10751255, entries 4797212, signature 101223196
   after: 103459 wires, length 4935725, entries 893927, signature 549922350

OpenRCX rewrites the routed wires of the database that it extracts (its
"RC segment generation" merges them), so the detailed route of each
attempt started from wires that no longer matched the routing, and its
first pass read several hundred thousand violations. The ORFS final report
writes its database before it extracts, which is why R12's pass started
from clean wires. The smaller cells and the HB cells, left out of the
later attempts, were therefore not shown to be at fault. The fourth
attempt (commit f677ed4) extracts in a session of its own
(``flow/scripts/eco_extract.tcl``) and reads that SPEF.

4.4 Fourth attempt
------------------

The fourth attempt (commit f677ed4, started at 01:19) extracted in its own
session and read that SPEF; it removed the same 2,428 hold buffers as the
third, in 9 minutes rather than 28, since its session connects the supply
pins only before the route. Its lines up to the route equal the third
attempt's (section 4.2), and its detailed route, from 01:44, read 1,447
violations at 30% of the die in its first pass, a count of the kind that
R12's passes read, where the three attempts before it read 706,903 to
1,209,056 at the same point. The first pass ended at 02:22 with 3,809
violations after 38 min 30 s, at a peak of 41.5 GB (R12's first pass:
2,833 after 31 min). The second pass was running when the session's time
for landing came, and the attempt was stopped at 02:25 with it, so its
route, extraction and figures after routing were not reached.

4.5 Fifth attempt: smaller cells and HB cells routed
----------------------------------------------------

With the extraction in its own session, the fifth attempt (commit
a17e87b, started at 02:45 on 2026-12-27, alone on the machine) routes
trial F2 again: every flow hold buffer removed and hold repaired with the
HB delay cells, and the smaller logic cells where setup keeps 60 ps. The
extraction session took 02:45 to 02:47. The pass's lines up to the route
equal the first attempt's (section 4.1), as the pass is deterministic:

.. code-block:: text

   eco before setup SS    -3.5 ps (TNS     -7.2)  hold FF   -3.8 ps  slew pins    6 ...
   eco: 1155 leaf clock buffers swapped from SLVT to LVT
   eco: 5 skid clock cells swapped to a slower threshold voltage
   eco: 2 registers kept in LVT for the slew of their output net
   eco: 17342 registers swapped from LVT to RVT
   eco: 13572 logic cells swapped to a smaller drive strength
   eco swapped setup SS    -8.6 ps (TNS    -33.0)  hold FF   -0.3 ps  slew pins    6 ...
   eco: 6708 of 6708 hold buffers removed (6708 candidates, keep none ps)
   eco recovered setup SS    -8.6 ps (TNS    -33.0)  hold FF  -51.2 ps  slew pins    6 ...
   eco repaired setup SS    16.8 ps (TNS      0.0)  hold FF    4.0 ps  slew pins    0 ...
   Design area 16173 um^2 52% utilization.
   eco: 36669 nets changed, 28350 wires destroyed

Hold repair inserted 2,401 HB4xp67 cells for 3,290 endpoints; 102,974
instances remain (R12: 106,007). The design area less the macros (2,247
um2) is 13,926 um2 with the taps, against 14,514 in R12's second pass,
whose sign-off read 14,374.4 um2 of cells; if the taps and the route move
it alike, sign-off would read about 13,786 um2 (goal 13,943).

The detailed route started at about 03:13. Its first pass ended with
31,611 violations after 43 min 17 s (R09's full route: 30,261 after 38
min 17 s), and its second with 2,085 after 54 min 16 s (R09: 3,194 after
43 min 33 s): with the wires of 28,350 nets destroyed, the pass routes
about as much as a full route does. About five minutes into the third
pass, the router stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin gen_plane\[3\].u_tag_table.remaining_q\[295\]$_DFFE_PP_/SE does not have access point
   eco: DRT-1231 on 1 nets (net18548), routing again

on the scan enable net ``net18548``, which the pass had not changed. The
pass destroys the wires of the nets that the error names and runs the
detailed route again (at most three times), as sign-off's notes on
closing advise for this error. The second run started at about 04:59
with the router's first pass again (its count began at the stopped run's
2,085 markers; which wires it started from was not examined). That pass
routed ``net18548`` without the error and ended with 33,702 violations
after 48 min 52 s.
Its second pass ended with 4,149 violations after 51 min 36 s, and at 60%
of its third pass, at 06:50, the router stopped again with DRT-1231, on
another scan enable pin:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_plane\[1\].u_lane.j2_host\[4\]$_DFF_P_/SE does not have access point

A third run would have begun from the first pass again and could not end
before the session's time for landing, so the attempt was stopped at
06:51, without a routed result.

The pass up to its route was then run again on its own (``make eco-dry
RSJ_DRY_VARIANT=eco_legal RSJ_DRY_STOP=legal``, 06:52 to 07:20, alone;
the pass now writes ``6_eco_legal.odb``, the database that its detailed
route starts from, and stops there on that setting). Its lines equal the
fifth attempt's. On that database, ``scripts/study/pin_access_probe.tcl``
ran the router's pin access analysis (``pin_access``) and found a
preferred access point on every one of the 352,601 instance pins of
signal nets, the two ``SE`` pins among them; R09's routed database reads
the same (361,205 pins, none without). Neither register changed but for
its threshold voltage, which keeps the pin shapes (the LVT and RVT
``SDFHx1`` differ only in their implant layer), and no cell abuts either
of them before fill; the one neighbour that the pass changed is a NOR2
beside ``j2_host[4]``, 0.9 um away, swapped to ``NOR2xp33``. So the pins
have access points when the route starts, and the error comes from within
the router's third pass, on nets whose wires the pass kept (both are scan
enable nets); why was not found. R09's full route, which routed every net
from nothing, and R12's passes, which changed 1,812 and 156 nets, never
met it.

4.6 Sixth attempt: the recovery at global route (R14b)
------------------------------------------------------

4.6.1 Structure
~~~~~~~~~~~~~~~

Section 7 found that the clean build can reach six hours only with one
detailed route, so the recovery was moved ahead of the flow's detailed
route (commit 799413b) and the flow was rebuilt from its global-route
stage (the stages up to the clock tree are unchanged and came from the
build cache; the function of the result is judged against synthesis by
sign-off's equiv check, as before):

- ``flow/scripts/grt_recover.tcl`` runs as the flow's
  ``POST_GLOBAL_ROUTE_TCL``, after the flow's global route, with the
  flow's own repairs at that stage off (``SKIP_INCREMENTAL_REPAIR``). On
  global-route parasitics it makes every change of the recovery that
  moves a footprint or adds a cell, and the threshold voltage swaps with
  them: leaf clock buffers to LVT, skid clocks later, registers to RVT,
  smaller logic cells where setup keeps 60 ps, every hold buffer of the
  tree stage removed; then two rounds of design-rule repair, setup repair
  in the functional mode (15 ps margin) and hold repair with the HB delay
  cells (8 ps margin), each closed by a legalization and an incremental
  global route. ``route_gate.tcl`` then judges setup as before.
- The flow's detailed route, unchanged, lays the result out once.
- The ECO pass (``make eco``) changes threshold voltages only, on the
  extraction of the routed block (``flow/scripts/eco_vt.tcl``): skid
  clocks that the extraction still reads early, setup under 3 ps (cells
  along the endpoint's worst path made faster where hold keeps 3 ps),
  then hold under 2 ps (made slower where setup keeps 5 ps). It stops if
  any net changed, writes the final files and reroutes nothing;
  ``[frozen]`` in ``signoff/rsj.toml`` now keeps placement as well.

Global-route parasitics read hold about 6 ps better and setup about 5 ps
worse than the extraction (R09: +2.1 ps and -8.7 ps at global route,
-3.8 ps and -3.5 ps in sign-off), hence the 8 ps hold margin at this
stage; what the extraction still reads short is for the ECO pass.

The ECO pass's procedures were tried on R12's first-pass database (R13's
copy, hold -24.8 ps on register file data pins, setup +14.5 ps) with its
extraction, at 4 threads, beside the global-route stage: with a setup
target of 20 ps, 14 endpoints gained (worst +22.0 ps, 65 s); with a hold
target of 2 ps, 151 endpoints were read short, 152 cells were swapped in
16 s, and 28 stayed short, the register file data pins among them (worst
-15.9 ps): a threshold voltage step gives a few ps on a path, not the
15 ps of a missing delay cell. Two faults of the first version were found
there: path ends of OpenSTA do not outlive the next timing query (the
session stopped with a segmentation fault on the second endpoint; the
endpoints are now kept by name), and ``find_timing_paths -slack_max``
takes ps, not seconds (``route_gate.tcl`` passes it seconds as well, so
it lists every failing endpoint rather than those under its floor; its
verdict, the worst of them against the floor, is the same). The resizer's
own threshold voltage moves (``repair_timing -setup -sequence vt_swap
-match_cell_footprint``) stopped with a segmentation fault on the same
database and are not used.

4.6.2 The global-route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran four times on 2026-12-27 (``make global-route`` at 8
threads, the clock-tree database from the build cache; the first three
beside the 4-thread sessions above, the fourth alone on the machine). The first three stopped, and
each taught one change:

- 08:23: ``eco_skid_delay`` stopped the stage: on global-route parasitics
  the skid clocks led the mean by 80 to 84 ps before any swap and still by
  62 to 64 ps with every step taken (R09's extraction read about 60 ps
  before any swap, section 4). At this stage a skid that still leads is
  now reported and left, and the ECO pass reads the lead again on the
  extraction.
- 08:49: ``remove_buffers`` stopped with EST-0104 (inconsistent parasitics
  state) with global routing as the estimate source. The hold buffers are
  now removed with placement as the source; the merged nets are then
  routed by an incremental global route, and every net is estimated from
  its global route again.
- 09:22: ran through the removal and the first round's setup repair, but
  its hold repair, kept 15 ps above setup, stayed at -14.5 ps on a
  register file data pin (``u_parent_store.u_word_2.u_macro/wdata_in[21]``,
  50 ps hold time) after 2,800 iterations. The ECO pass cannot give such
  a pin the delay it lacks (section 4.6.1), so the run was stopped at 10:34;
  the last round's hold repair may now spend the setup margin down to 0
  ps, as the tree stage's repair, which mended these pins before, does
  (``SETUP_SLACK_MARGIN = 0``).

The fourth run (10:34 to 12:03, 88.6 min, 4.3 GB) went through. Its lines
(``build/flow/logs/asap7/rsj/base/5_1_grt.log``):

.. code-block:: text

   eco grt    setup SS  -107.2 ps (TNS -81130.1)  hold FF  -17.7 ps ... instances 106211
   recover: 1155 leaf clock buffers swapped from SLVT to LVT
   recover: 12 skid clock cells swapped to a slower threshold voltage
   recover: 13619 registers swapped from LVT to RVT
   recover: 11941 logic cells swapped to a smaller drive strength
   eco swapped setup SS   -70.4 ps (TNS -20130.4)  hold FF  -50.4 ps ... instances 106211
   eco: 5776 of 5776 hold buffers removed (5776 candidates, keep none ps)
   eco removed setup SS  -101.6 ps (TNS -79081.8)  hold FF  -50.9 ps  slew pins 308 ... instances 100435
   [INFO RSZ-0038] Inserted 197 buffers in 97 nets.
   Took 322 seconds: repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp -verbose
   [INFO RSZ-0032] Inserted 1823 hold buffers.
   Took 2720 seconds: repair_timing -hold -hold_margin 8 -setup_margin 15 -verbose
   eco round1 setup SS   -12.2 ps (TNS   -185.8)  hold FF    6.0 ps ... instances 103666
   [INFO RSZ-0032] Inserted 18 hold buffers.
   Took 74 seconds: repair_timing -hold -hold_margin 8 -setup_margin 0 -verbose
   eco round2 setup SS    15.3 ps (TNS      0.0)  hold FF    8.0 ps ... instances 103688
   eco repaired core_clk at SS: 18504 registers, mean 316.0 ps, earliest 279.8, latest 355.7
   Design area 16294 um^2 52% utilization.
   recover: done in 74.6 min, peak memory 4.2 GB
   route_gate: functional setup under -25.0 ps: worst 0.0 ps; scan enable worst -88.8 ps

The figures before the swaps are those of the flow's own global route
without its repairs (the scan enable tree on the functional period
included in the TNS; setup repair and the figures are in the functional
mode). With the merged nets routed, the removal read 308 slew pins and
setup 30 ps worse than before it: the tree stage's hold buffers also
shielded long nets. Fewer registers went to RVT (13,619) than on R09's
extraction (17,342), since global route reads setup 5 ps worse. The
stage ends with 103,688 instances (R09's global route 106,211, the fifth
attempt 102,974) and 14,047 um2 of cells and taps (design area less the
2,247 um2 of the register files; the fifth attempt 13,926 um2, R12
14,513 um2), about 13,907 um2 by sign-off's count, which leaves taps out
(R12: 14,513 against 14,374.4). The register clocks read later at the end
than after the swaps (mean 316.0 against 290.9 ps, earliest 279.8
against 229.7, latest 355.7 against 335.5); why was not examined (the
clock nets were estimated again from the incremental global route, and
legalization may move clock buffers). The skid registers lead the mean
by 36 ps at the end. The insertion, 355.7 ps at the latest
register on these parasitics, is over ``check_clock_tree.tcl``'s 350 ps
bar, which is judged on the extraction (R12: 317.9 ps there).

The hold repair took 45 minutes of the stage's 88.6 (R13's whole stage:
26.8 min): 1,823 HB cells for 4,003 endpoints, one insertion an
iteration with a timing update each.

4.6.3 A faster hold repair at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's hold repair took 45 of its 88.6 minutes, where the tree
stage's repair on placement estimates inserts 5,776 buffers for 4,336
endpoints in 139 s (R13). Two trials of the stage ran in a worktree with a
build folder of its own (the placed and clock-tree databases copied from
the build cache, 8 threads, beside the detailed route of section 4.6.4):

- The repairs outside the incremental global route, as the flow's own
  repairs at this stage run (12:34, stopped at 13:17): the hold repair
  went at the same pace (360 iterations in 3 minutes, against 490 in 5
  minutes inside it), so the incremental route is not what costs the
  time; not kept.
- The first round's hold repair on placement estimates, the last round's
  on global-route parasitics (13:18, stopped at 14:00 after its first
  round): the hold repair took 357 s instead of 2,720, but placement
  estimates read 5,471 endpoints short and it inserted 5,237 HB cells
  (the global-route run: 4,003 and 1,823), and global-route parasitics
  then read setup -64.0 ps, hold -12.1 ps and 105,902 instances (the run's
  first round: -12.2 ps, +6.0 ps, 103,666). Placement estimates do not
  match the global route on these paths; not kept.

4.6.4 Detailed route
~~~~~~~~~~~~~~~~~~~~

The flow's detailed route (``make route``, 8 threads) started at 12:05 on
the stage's database, beside the two trials of section 4.6.3 from 12:34
(at most about 4 GB), and read the passes below against R13's (the same
route of R09's database). It was stopped at 14:01 for landing,
since it could not end before the session's time for landing, so the
ECO pass and sign-off have not run on this structure.

=====================================  ==================  ==================
Pass (``DRT-0195``)                    R14b                R13
=====================================  ==================  ==================
0: violations at its end, time         29,828, 51.6 min    30,261, 38 min
1                                      3,350, 51.9 min     3,194, 44 min
2                                      stopped at 20%      1,997, 25 min
Resident size                          37.0 GB (peak)      37.3 GB (peak)
=====================================  ==================  ==================

The first two passes converge as R13's did, with no DRT-1231, but each
took 18 to 36% longer; the two trials of section 4.6.3 ran beside them
(about two threads each on average), and whether they or the design cost the time was
not examined. Pass 2, in which the fifth attempt's route stopped twice,
was not reached to its end.

5 Sign-off
==========

No sign-off run has read a layout of the recovery: the fourth attempt was
stopped in its second routing pass (section 4.4), the fifth twice met
DRT-1231 in its third routing pass and was stopped (section 4.5), and the
route of the recovery at global route was stopped for landing (section
4.6.4). The release 1.2 goals therefore stand in ``signoff/pending`` for
power and cell area, and the record and rebuilt checks are pending until
the release 1.2 layout is signed off with ``--record`` and its views are
committed. ``signoff/rsj.toml``'s ``[frozen]`` table (start: the flow's
``base/5_route.odb``) now keeps logic, placement, pins and outline, since
the ECO pass changes threshold voltages only. The only run that has
judged the table, with logic, pins and outline, read the database that
the ``eco`` variant's folder still held, R12's first pass of 2026-12-25
(1,508 hold buffers removed, 160 added, skid cells swapped):
``signoff run signoff/rsj.toml --only frozen`` passed 3 of 3 items in
363 s (SIGNOFF PARTIAL, 07:29 to 07:35 on 2026-12-27). The table with
placement has not been judged.

6 Before and after
==================

What was measured on the released layout, against what the new pass gave
before its route (fifth attempt, the trials' F2). Power is the trials' own
estimate (section 3), not sign-off's. The recovery at global route
(section 4.6) reads, before its detailed route and on global-route
parasitics: 103,688 instances, 1,841 hold cells (the resizer's choice among
the HB cells and buffers), 13,619 registers in RVT,
1,155 LVT leaves, 11,941 smaller cells, setup +15.3 ps, hold +8.0 ps and
14,047 um2 of cells and taps.

==================================  =========================  ==================================
Figure                              Release 1.1 (R12, R13)     New pass (R14a, fifth attempt)
==================================  =========================  ==================================
Hold buffers                        5,437 (BUFx2)              2,401 (HB4xp67), before routing
Registers in RVT                    0 of 18,578                17,342
Leaf clock buffers                  SLVT                       LVT (1,155)
Smaller logic cells                 \-                         13,572
Instances                           106,007                    102,974, before routing
Setup at SS                         +15.5 ps (sign-off)        +16.8 ps (session, before routing)
Hold at FF                          +0.1 ps (sign-off)         +4.0 ps (session, before routing)
Own virus power, same estimate      104.2 mW                   99.0 mW (trial F2)
Cells and taps, design area         14,514 um2 (R12's second   13,926 um2, before routing
less macros                         pass)
ECO passes with a detailed route    2                          1
==================================  =========================  ==================================

Hold buffers by cause, power by class, IR drop at both workloads and the
sustained power of the new layout are to be read on its routed result with
``make hold-causes``, ``scripts/power_units.py`` and ``make signoff``.

7 Build time
============

A clean ``make release`` of release 1.1 took 8 h 31 min (R13). The flow of
this commit leaves out of it the routed variant's ORFS final report and
GDS (16.0 min in R13), the second ECO pass with its report and GDS (1 h 37
min), and the ORFS final report of the ECO pass (about 17 min; the pass
writes the final files itself and only the GDS step follows), about 2 h 10
min in all, and adds the extraction session before the pass (2 to 3
minutes).

The fifth attempt (section 4.5) shows what the pass's own route costs once
it changes the footprints of 13,572 cells and removes 6,708 hold buffers:
the wires of 28,350 nets are destroyed, the router's first two passes take
as long as those of a full route (43 and 54 minutes, against R13's 38 and
44), and DRT-1231 stopped the route once in its third pass, so that it ran
again from its first pass. Up to the route the pass took 28 minutes (02:45
to about 03:13, its extraction session included), its first route 1 h
44 min to the error, and its second route 1 h 51 min to the second
error: 4 h 06 min without a routed result. In a clean build the same pass
would meet the same stops, since the route is repeatable at a fixed
thread count (not tried for this pass).

The clean build R14 has therefore not been run on this commit. A pass
that reroutes this much after a full detailed route cannot bring the build
under six hours: R13's stages up to the routed database (3 h 18 min with
fill), the views and the release run's lanes (about 80 minutes) leave it
about 1 h 20 min, less than one of its routes. What can is one detailed
route. The footprint changes (smaller cells, hold buffers removed and the
delay cells added) and the threshold voltage swaps would be made after
global route, on its parasitics, ahead of the flow's one detailed route,
and after it only changes that keep every footprint (threshold voltages),
which need no routing, on the extraction. With R13's stage times, the
front of this pass at global route (about 25 minutes) and a threshold
voltage pass on the extraction (about 15 minutes), that build would take
about 5 h 20 min. Its risk is hold: the extraction reads a routed block
differently from global route's estimates (R09's global route stage
repaired hold with 5 ps of margin and read +2.1 ps after it; sign-off read
-3.8 ps on the routed block), and a miss that a threshold voltage cannot
mend would need a routed pass again.

That structure is the flow of commit 799413b (section 4.6). Its
global-route stage took 88.6 minutes (R13's 26.8), 45 of them in the hold
repair on global-route parasitics. With R13's other stage times (46.7 min
to the clock tree, 2 h 04 min of detailed route, about 3 minutes of fill,
views 5.8 and the release lanes about 74 minutes) and an ECO pass of about
20 minutes (two extractions of 2 minutes, the threshold voltage repair,
the final files and the GDS; not yet run on this structure), a clean
``make release`` would take about 6 h 10 min, over the target.
Neither trial of a faster hold repair (section 4.6.3) kept the area, so
that estimate stands; the route's first two passes, slower than R13's
beside the trials (section 4.6.4), would add to it.

8 Not done
==========

- No routed result of the recovery has been signed off; release 1.2 is
  not given, and R14 (the clean build) has not run. The recovery at
  global route (section 4.6) reached its detailed route, which was
  stopped for landing; its ECO pass, the threshold voltage repair on the
  extraction, has run only on R12's first-pass database as a trial
  (section 4.6.1).
- The ECO pass's check that no net changed has not yet been seen to fail
  on a bad input.
- Whether hold after extraction stays within what threshold voltages can
  mend (a few ps a path) is not known until the route ends: the register
  file data pins needed more than that on R12's first-pass database.
- The fifth attempt's DRT-1231 stops (section 4.5): the cause inside the
  router was not found, and no remedy was tried; the recovery at global
  route leaves the router a full route instead of an ECO route.
- ``route_gate.tcl`` passes its -25 ps floor to ``find_timing_paths`` in
  seconds where the command takes ps, so it lists every failing endpoint;
  its verdict is the same (section 4.6.1). Not corrected yet: it is an
  input of the global-route stage, whose result in the build cache the
  next route is to start from.
- The register clocks read 25 ps later at the end of the global-route
  stage than after its swaps (section 4.6.2); not examined.
- ``repair_timing -recover_power`` crashed (trial B) and ``repair_timing
  -sequence vt_swap`` crashed (section 4.6.1); neither was tried again.
- The trials ran up to three side by side at 5 or 7 threads; whether
  their figures depend on the thread count was not checked.
- The upstream causes that section 2.2 names (port budgets with a minimum
  of 0 ns, the register files' 50 ps hold time) were not changed; the
  tree stage still inserts 5,776 hold buffers, which the global-route
  stage now removes every one of and repairs again with HB cells. Making
  the tree stage's own repair use the HB cells, and removing at global
  route only the cells with slack to spare, was not tried.
- Why a detailed route of this block needs about 40 GB was not examined.
  The router's resident size grows from 7.5 GB after pin access to about
  39 GB in the first 30% of its first pass and then stays; in the fifth
  attempt's second run it began at 33.7 GB, what the stopped run had left.
