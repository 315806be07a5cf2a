..
   ==========================================================================
   r15_data_faults.rst: run R15, two data faults mended and laid out
   ==========================================================================

==============================================
R15: Two Data Faults Mended and Laid Out Again
==============================================

1 Purpose
=========

Two faults of the RTL that was signed off as R12 and R14b could write wrong
data. Both are mended in commit 97bf201, and run R15 builds the mended RTL
from synthesis with the flow of commit 6b35c23 (release 1.2's flow, with
the global-route stage that turns the tree stage's spare hold buffers into
``HB1xp67``). The build cache of R14b was not on the machine, so no routed
database was left for an ECO, and the block was laid out again. The
targets are those of ``signoff/rsj.toml``: the locked limits, SIGNOFF PASS
in both modes, and the goals of release 1.2 (power at most 118.1 mW, cell
area at most 13,943 um2, hold at least +1 ps, setup at least 0 ps).

2 Faults and mends
==================

2.1 Late beat after 256 fences
------------------------------

Each plane's 8-bit generation rose by one at every fence and wrapped. A
beat that a plane held back since the first of 256 fences then matched
again: its tag was outstanding for a new read that had taken the same
tag, its generation equalled the current one and its bits 4:0 those stored
with the tag. It was written at the new read's host address and counted
against its tag, so the new read retired one beat early and its own last
beat was dropped while its completion reported success. The fences can be
pairs of CONTROL writes or edges of a flapping ``plane_down``.

The walker now raises the generation only at the end of a drain in which
tags become pending, which is the only time a copy is lost, and never lets
it wrap. A drain with nothing outstanding keeps the generation. A drain
that leaves tags pending at generation 255 spends it, and the plane stays
fenced until a core reset, because no unused generation is left. Every
lost copy of a plane in service therefore carries a generation below the
current one (RSJ Interface Description, section 6.5). The change adds an
``outstanding_any`` output to each tag table (the OR of its 128
outstanding bits) and four ``spent_q`` registers to the walker.

2.2 Register write cut by a fabric reset
----------------------------------------

The fabric reset cleared the bridge's request toggle and held word one
``fabric_clk`` edge after the edge at which a request was sent, while the
core half could still be taking them. The core half learns of the request
and of the reset through two synchronizers whose inputs leave the fabric
domain at the same edge, and the constraints bound each path to 1,111 ps
without a skew bound between them. Where the toggle was seen first, the
core half copied a word that was being cleared bit by bit.

A fabric reset alone now leaves the toggle and the held word as they are,
so the word changes only with the toggle. They are cleared while the
fabric half sees both domains in reset (``core_reset_synced``), which
gives known values at power-up if both resets are low together (RSJ
Interface Description, section 9.3). That window can reach three
``fabric_clk`` edges past the end of the core reset. The registered fabric
reset then leads the cleared toggle into the core half by one
``fabric_clk`` cycle, 2 ns against the 1,111 ps bound, so the core half
sees the reset first (RSJ Design Plan, section 5.3).

2.3 Review of the mends
-----------------------

Both mends were reviewed as the design review requires, by working cases
through the RTL and with simulations of their own, before the tests below
were written from the specification. The review found no case in which a
lost beat is written or a mixed word reaches a register. It found one
fault of low severity, row L3 of the RSJ Design Review: with the bridge
mend, the request registers stay unknown in a four-state simulation when
the two resets do not overlap at power-up, and register accesses then hang.
The specification now requires the overlap (section 9.3). It also found
that the check of the stored generation bits 4:0 (section 4.1) can no
longer fail for a legal plane, since an outstanding tag always carries the
current generation. The check stays in the RTL and the specification.

3 Tests
=======

Each new test was run on the RTL before the mend (that of commit 580e89c)
and on the mended RTL.

The bench's planeloss run now follows the generation rule at every fence,
and gained two cases: a beat held across 256 software fences and returned
after a new read has taken its tag, and a plane lost 256 times with a tag
outstanding, which must end fenced with GENERATION_N at 255 while its
pending tag is reissued on another plane. On the RTL before the mend the
run fails with these lines, among others:

::

   ERROR 66665.313 ns cycle 60005: GENERATION_0 after 256 fences reads 0, expected 1
   ERROR 66699.441 ns cycle 60036: hw0 byte 0 at host 00123414a6000 holds ac, remote byte 00a00014a6000 is 82
   ERROR 66747.313 ns cycle 60079: read B: 3 host writes for its 2 beats, 1 with data of another read; the held beat of read A (tag 0, generation 0) must be dropped

On the mended RTL every run passes (``signoff run --only
lock,design,bench,coverage,mutants``, 12 of 12 runs in 10.7 s):

::

   late beat: read A tag 0 generation 0, read B tag 0 generation 1, DROP_COUNT_0 0 to 1
   BENCH PASS

The run also showed a fault of the bench itself: planeloss with
``+seed=3`` failed on the previous bench and RTL, because a beat that the
block dropped in a fence window stayed in the checker's lane queue and
shadowed the reissued copy of the same sub-request. Such beats now count
as dropped once the plane is back in service.

``make check-bridge-reset`` runs the bridge alone in Icarus, with each of
the core half's reads of the fabric domain (the toggle, the registered
fabric reset and every bit of the held word) delayed by 0 to 1,111 ps.
Nine sets of delays are swept at 12 ``core_clk`` phases, with a write to
BEAT_LIMIT_1 cut by a fabric reset one edge before, at and after the
request edge, and with resets while idle (``build/checks/bridge_reset/
bridge_reset.log``). A trial passes when the write lands whole at 0x024 or
not at all and nothing else is written. The following table gives the
trials with a cut write, 108 at each reset edge (9 delay sets at 12
phases), as landed, lost and bad.

==============  ===================  ===================
Fabric reset    Before the mend      Mended
==============  ===================  ===================
edge F0 - 1     0 / 108 / 0          0 / 108 / 0
edge F0         0 / 92 / 16          16 / 92 / 0
edge F0 + 1     102 / 0 / 6          108 / 0 / 0
verdict         22 of 756 trials     CHECK PASS, 0.9 s
                failed, CHECK FAIL
==============  ===================  ===================

The trials without a reset, with a reset while idle (alone, with an
overlapping core reset, and starting just after a core reset) passed on
both bridges. On the bridge before the mend the delay set of the fault (reset input 600
ps after the toggle, write bit, address bit 0 and data at 900 ps, address
bits 9:1 at 100 ps) wrote 0x00007ABC to CONTROL at 6 of 12 phases.

4 Layout run R15
================

4.1 Synthesis
-------------

R15 started at 04:00 from an empty build folder, with ``make signoff`` at
the pinned 8 threads. Beside it ran the bench and mutant runs of section
3 (4 threads at most) and the trial syntheses below. The mended RTL gave
more cells than the RTL before it, far more than the added logic (four
128-input ORs and four registers). Trial syntheses of the RTL of commit
580e89c with one mend at a time, each in its own build folder, placed the
growth in the walker mend:

=====================================================  =========  ==========
RTL                                                    Cells      Area (um2)
=====================================================  =========  ==========
before the mends (commit 580e89c)                      91,792     14,102.9
bridge mend alone                                      91,838     14,100.2
walker mend alone (``outstanding_any`` from the tag    93,252     14,277.1
tables' outstanding bits)
both mends (commit 97bf201, R15)                       93,354     14,257.9
both, ``outstanding_any`` from the outstanding read    92,474     14,144.3
counts (not used)
=====================================================  =========  ==========

The cell mix moved throughout the block, not in the walker alone
(NAND2 -832, OAI21 +1,269, INV +365 cells), which is the pattern of ABC
mapping the whole flat netlist differently once the 128-bit outstanding
vectors gained a new reader. The outstanding read count of a plane rises
at each issue and falls at each retirement, as the outstanding bits are
set and cleared, so the last variant should have the same function with
880 fewer cells. That was neither proved nor simulated. The variant was
found after R15 had passed its clock tree, and was laid out as a study
through the global-route stage in a build folder of its own at 4 threads,
beside R15's detailed route. It ended that stage with 14,148 um2 of cells
and taps against R15's 14,153 and with setup at -36.8 ps, below the route
gate's floor of -25 ps, so the gain of synthesis did not carry over to the
layout. R15 keeps the RTL of commit 97bf201.

4.2 Placement to detailed route
-------------------------------

The stages ran as on R14b's build, each at 8 threads, and their figures
came out close to R14b's except at the clock tree and the hold repair of
global route. The following table compares the two runs.

==================================  ====================  ====================
Figure                              R14b                  R15
==================================  ====================  ====================
placed cells and taps (um2)         13,593 (R09)          13,733
scan flops                          18,578                18,582
hold buffers after the clock tree   5,776                 7,099
  removed at global route           all (5,776)           3,993 (spare by 8 ps)
  kept as HB1xp67                   none                  3,106
end of global route stage           setup +15.3 ps,       setup +15.0 ps,
                                    hold +8.0 ps          hold +4.0 ps
instances at global route           103,688               107,202
cells and taps (um2)                14,047                14,153
global route stage                  88.6 min              41.0 min
detailed route (routing)            2 h 11 min            1 h 05 min
violations after each pass          29,828, 3,350,        31,421, 3,147,
                                    2,046, 66, 6, 6, 0    1,789, 33, 4, 4, 0
wire length (um)                    711,696               750,512
==================================  ====================  ====================

The stage's lines (``build/flow/logs/asap7/rsj/base/5_1_grt.log``):

.. code-block:: text

   eco: 3993 of 7099 hold buffers spare (4564 keep 8.0 ps without their delay, 571 of them touch a spare one)
   eco: 3106 remaining hold buffers swapped to HB1xp67_ASAP7_75t_R
   eco round1 setup SS   -30.2 ps (TNS  -1279.4)  hold FF  -15.6 ps (scan free  -15.6)  slew pins   12 ...
   eco round2 setup SS    15.0 ps (TNS      0.0)  hold FF    4.0 ps (scan free    4.0)  slew pins    0 ...
   eco repaired core_clk at SS: 18508 registers, mean 315.9 ps, earliest 282.5, latest 398.0
   route_gate: functional setup worst 0.0 ps (floor -25.0 ps); scan enable worst -144.4 ps

4.3 ECO pass
------------

The ECO pass (threshold voltages only, on the extraction) ran twice. The
first, with the pass of commit 6b35c23, read setup +0.8 ps and hold
-4.0 ps before its steps and ended at setup +8.4 ps and hold +1.9 ps (2
setup swaps, 9 clock buffers for hold). Its final database was signed off
once (section 5), and sign-off's electrical check then read 10 pins over
the 320 ps slew limit at SS, on nets driven by XOR2xp5 cells and one
register that recovery had made smaller at global route:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst _097441_/A1 0.3581 ns (at most 0.32), gen_plane[1].u_lane.tail_addr[12]$_DFF_P_/D 0.3581 ns (at most 0.32)

The pass gained a slew step (commit 1e63205, ``eco_vt_slew``): the driver
of each pin over its limit is made one threshold voltage step faster
while the slew falls and hold through the driver keeps 3 ps. The second
pass (07:03 to 07:12, 7.2 min after a 5-minute extraction) swapped 5
drivers and left no pin over, with the same setup and hold:

.. code-block:: text

   eco: slew by threshold voltage: 5 cells swapped, 0 pins still over
   eco: hold by clock threshold voltage: 9 clock buffers swapped, 0 endpoints still under 2 ps
   eco after  setup SS     8.4 ps (TNS      0.0)  hold FF    1.9 ps (scan free    1.9)  slew pins    0  cap pins   0  instances 107202
   eco after  core_clk at SS: 18508 registers, mean 290.2 ps, earliest 251.5, latest 369.1

4.4 Clock tree
--------------

The latest register clock at SS on the extraction is 369.1 ps (R14b
325.5 ps). The late registers are those of the walker and the intake in
the west, behind leaf buffers ``clkbuf_leaf_16`` to ``clkbuf_leaf_18``
of the ``clk_h2_0`` branch at x = 9 to 10 um, which the tree stage hung
from ``clkbuf_4_5_0_clk_h2_0`` at (47.1, 47.3) um, about 38 um east, on
a net that also carries the dummy load ``clkload114`` (INVx11) at the
driver. That net takes 59.5 ps from the driver's output to the input of
``clkbuf_leaf_18`` at SS, and each of the three leaves was made LVT by the
recovery's leaf swap (42.3 ps through it). The clock path of the intake's
skid register, as the own probe read it:

.. code-block:: text

   263.4 clkbuf_4_5_0_clk_h2_0/Y      BUFx12f_ASAP7_75t_SL   (47142, 47250)
   322.9 clkbuf_leaf_18_clk_h2_0/A    BUFx12f_ASAP7_75t_L    (8694, 55350)
   365.2 clkbuf_leaf_18_clk_h2_0/Y    BUFx12f_ASAP7_75t_L
   366.2 u_intake.skid_write_q$_SDFFE_PP0P_/CLK

This branch sets the insertion delay and the skew that the own clock-tree
check judges, and the port skew of the intake's skid register that
sign-off's clocks check judges (section 5). A threshold voltage step on
the leaves would gain about 12 ps, less than either miss, so the ECO pass
cannot mend it; the tree stage must hang these leaves from a nearer
branch buffer. That needs the flow from the clock tree again (about
3 hours) and was not started.

The miss shows already on the tree stage's database: on placement
estimates at SS, R15's ``4_cts.odb`` reads an insertion of 333.2 ps and a
skew of 89.1 ps (``check_clock_tree.tcl`` with ``RSJ_SPEF=placement``), so
a change of the tree stage can be judged there in about 10 minutes. One
trial of the stage in a worktree of its own, on R15's placed database,
gave the tree builder ``-dont_use_dummy_load``: it read 333.2 ps and
93.7 ps, with 6,831 hold buffers against 7,099, so the dummy loads are not
the cause, and the trial was not kept. The cause is where the tree builder
placed the branch buffer above the west leaves, which was not examined
further.

4.5 Crossing structure
----------------------

Sign-off's record check read 408 endpoints under timing exceptions
against R14b's 300. The difference is 27 fabric-domain registers of the
bridge (``held_write_q``, ``request_toggle_q``, 10 bits of
``held_address_q`` and 15 of ``held_write_data_q``), counted in each mode
and check, which now have a timed path from ``held_error_q`` in the
``core_clk`` domain. Synthesis built their load enable from the state
logic, in which ``held_error_q`` decides the next state in STATE_WAIT.
The load happens only in STATE_REQUEST, where that input has no effect,
so the path is logically redundant, and it is bounded by the crossings'
1,111 ps maximum delay. A redundant input can still make the enable
glitch when it changes, so a load enable that is written from
``state_q``, ``crossing_idle`` and ``core_reset_synced`` alone is due in
the RTL with the next layout. It was not changed here, because the RTL
must stay that of R15's layout.

5 Sign-off
==========

``make signoff`` ran twice on R15. The first run (06:32 to 07:01, on the
first ECO pass, with the views of R14b still committed) ended SIGNOFF
FAIL on ``clocks``, ``electrical``, ``rebuilt``, ``goals`` and
``record``, and the own timing-model check failed against the stale
views. The sustained IR map failed there because matplotlib was missing
from the new machine's Python; it was installed as the README's tool list
says. After the second ECO pass and ``make views-update`` (commit
1e63205), the second run (07:18 to 07:54, commit 1e63205 with the tree of
this record) ended:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 2101 s
           fail port_skew/func/SS/core_clk: 0.071265 ns (at most 0.05555), u_intake.skid_write_q$_SDFFE_PP0P_/CLK at 0.3386, mean 0.2673; 1 of 4799 port registers over
   FAIL  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 14013 (at most 13943)
   FAIL  record       25 of 27 items passed, 0 s
           fail excepted_endpoints: 408, recorded as 300 (within 0.02)
           fail wire_length_um: 7.5051e+05, recorded as 7.117e+05 (within 1.42e+04)
   SIGNOFF FAIL rsj (not signed off): 28 passed; failed: clocks, goals, record; not applicable: antenna, levels, faults

Of the ten make steps, the sign-off run and ``check_clock_tree.tcl``
failed and the other eight passed, the bridge's fabric-reset check and the
timing-model check among them. The rows of ``signoff/pending`` for the four misses were
written after this run, so no run has yet read them. The following table
gives the figures against R14b's.

==================================  ====================  ====================
Figure                              R14b                  R15
==================================  ====================  ====================
power at the virus window (mW)      116.69                117.52
cell area, sign-off (um2)           13,907.8              14,013.5
setup at SS, ``func`` (ps)          +7.1                  +8.3
hold at FF, both modes (ps)         +2.1                  +1.9
IR drop, virus, VDD / VSS           1.70% / 1.39%         1.82% / 1.56%
IR drop, sustained (own), VDD /     1.61% / 1.29% at      1.77% / 1.49% at
VSS                                 99.57 mW              99.92 mW
core_clk insertion / skew, SS       326.4 / 77.3 ps       369.1 / 117.6 ps
port skew, SS                       pass                  71.3 ps (55.6)
HB hold cells                       3,024                 4,983
utilization                         52.4%                 52.7%
wire length (um)                    711,696               750,512
gate-level runs                     24 of 24              24 of 24
line / branch coverage              99.0% / 98.4%         99.0% / 98.4%
==================================  ====================  ====================

The IR maps of R15 are ``runs/images/r15_ir_virus_vdd.png``,
``r15_ir_virus_vss.png``, ``r15_ir_sustained_vdd.png`` and
``r15_ir_sustained_vss.png``, and the layout picture
``runs/images/r15_layout.png``.

6 Open items
============

The following items stay open after R15, each with the work that it
needs.

- The clock tree's ``clk_h2_0`` branch in the west (section 4.4) puts the
  walker's and the intake's registers 118 ps after the earliest register
  at SS. It fails the own clock-tree check (insertion and skew) and
  sign-off's port skew on the intake's skid register. The tree stage must
  hang those leaves from a nearer branch buffer, and the flow runs again
  from the clock tree.
- The cell area is 14,013 um2 by sign-off's count against the goal of
  13,943 um2. The mended RTL synthesizes to 155 um2 more than the RTL
  before it (section 4.1), and the tree stage inserted 7,099 hold buffers
  against 5,776, of which 3,106 stay as HB1xp67 cells. The variant that
  takes ``outstanding_any`` from the outstanding read counts synthesizes
  to 113 um2 less but reached global route with the same area (section
  4.1). The extra hold buffers may answer the skew of the tree of section
  4.4, which was not examined, so the tree comes first.
- The bridge's request registers have a logically redundant path from
  ``held_error_q`` (section 4.5). The RTL is to take their load enable
  from the state register and the synchronized signals alone.
- ``runs/signoff.csv`` keeps R14b's figures. It is renewed with
  ``--record`` once a layout of the mended RTL is signed off.

7 Not run
=========

The Murphi models (``make model``) were not run on the new generation rule.
They model a fence as dropping every beat on the plane for good, which
the mended RTL now makes true, and they do not model the spent
generation. ``scripts/power_units.py --more-than`` was not run on R15. No
release run was made, and R15 is ``make signoff`` in the working tree from
an empty build folder, beside the bench, mutant and trial runs of sections
3 and 4.1, not ``make release`` from a fresh clone.
