..
   ==========================================================================
   integration.rst: views, ports, clocks and bring-up of rsj
   ==========================================================================

=====================
RSJ Integration Guide
=====================

1 Design
========

1.1 Block
---------

RSJ is the RDMA read splitter and response joiner of the NIC. It cuts each
RDMA read descriptor into sub-requests of at most 4,096 bytes, issues them
on four 200 Gb/s network planes and writes the returned 32-byte beats to
host memory on four host write ports. A completion leaves when every host
write of its read has been accepted. Function, formats and registers are
given in RSJ Interface Description. The block is one flat ASAP7 partition
with ``PARENT_SLOTS`` set to 96 and eight ``fakeregfile_128x64`` macros
(four scoreboards and a four-macro parent store).

Every measured figure in this guide names the run that produced it. R17
is the signed-off layout of the present RTL (run record R17): R16's
placement and clock tree, routed again with a fanout bound at global
route, and the committed views come from its final database. R16 is the
same RTL with the same placement and tree, routed without the bound
(run record R16); its figures that R17 did not read again are kept and
named R16. R15 is an earlier layout of the same RTL but for the AHB bridge's request
load (run record R15). R14b is release 1.2's signed-off candidate, of the
RTL before the mends of run record R15 (run record R14, section 5), and
figures that name it were read on its final database. Figures that name
R12 are release 1.1's and were not read again on R14b, R15, R16 or R17. R12
is the ECO stage run in two passes on R09's routed database. Its figures
were read on the result of the second pass (variant ``eco_hold``), which
the views come from. Where R12 has no figure, the one of R10, R09 or R08
is kept and named as such. Release 1.1's clean run R13, from a fresh
clone of commit 66ce523, rebuilt R12's layout and the committed views byte
for byte (time stamps aside) and read the same sign-off figures (run
record R13), so R12's figures are those of the released layout. The
following table gives the physical data.

=========================  ================================================  ===================
Item                       Value                                             Source or run
=========================  ================================================  ===================
Die                        253.80 x 126.90 um, long edges north and south    RSJ Design Plan,
                                                                             section 4.1
Core                       249.48 x 124.74 um (54.05% planned)               same
Signal layers              M1 to M7                                          same, section 4.3
Supply layers              M1, M2, M5 to M9 (M8 and M9 power only)           same, section 7.2
Macros                     8 x ``fakeregfile_128x64``, 8.36 x 33.6 um each   same, section 4.1
Cells, cell area           106,344 cells, 14,045 um² with taps (13,905 by    R17
                           sign-off, taps aside)
Hold buffers               4,464 HB delay cells in the final netlist         R17
Utilization                52.4% of the core above, against a bar of 54.0%   R17
=========================  ================================================  ===================

1.2 Views
---------

The following table lists the views delivered for the NIC top. ``make
views`` builds them from the final database. The LEF abstract and the
Liberty models are committed under ``views/``, and the SDC files are the
block's own constraints.

==============  ===========================================================  =========
View            Content                                                      Committed
==============  ===========================================================  =========
GDS             final layout with fill                                       no
LEF             abstract with pins, every layer used blocked over the block  yes
Liberty         late and early timing models at SS, TT and FF (section 4)    yes
Verilog         final netlist with scan chains and clock tree, without       no
                taps, fillers and decaps
SPEF            parasitics of the final layout from the kit's extraction     no
                rules
SDC             ``func`` and ``shift`` modes (``rsj_func.sdc``,              yes
                ``rsj_shift.sdc``)
==============  ===========================================================  =========

The register file macros and the M8 and M9 straps leave no channel for
the NIC top's routing over the block. The kit's extraction rules hold one
corner, so one SPEF serves SS, TT and FF, and sign-off read the same wire
capacitance at the slow and fast corners (122.3 pF in R08, not read for
R09, R10 or R12).

Both SDC files read the block's common constraints and the helper of the
``signoff`` command that gives the mean clock arrival of section 2.1, so
they load only where that command is installed.

2 Ports
=======

2.1 Edges and budgets
---------------------

Pins of the north and south edges are on M5 and M7, and pins of the west
edge on M4 and M6. The east edge has no pins. East of a 48 um control
column the core is cut into four lanes of equal width, plane 0 in the
west, and plane port N and host write port N sit over lane N. West pins lie
in bands whose heights are measured from the core's south edge.

A budget is the input or output delay in ``func`` mode, counted from the
mean arrival of the clock at the block's port registers (section 3.2). An
input budget is the latest time at which the neighbour's data reaches the
pin. An output budget is the time left to the path outside the block,
including the neighbour's setup. Every minimum delay is 0 ps. In ``shift``
mode every port has 3,000 ps in and out against the 10 ns period. The
following table gives the ports by edge.

=====  ============  ==================================================  ============  =======  ========
Edge   Band (um)     Ports                                               Clock         In (ps)  Out (ps)
=====  ============  ==================================================  ============  =======  ========
North  lane N        ``plN_req_*``, ``plN_rsp_*``                        core_clk      444      444
South  lane N        ``hwN_*``                                           core_clk      555      555
South  1 to 4        ``core_clk``, from the core's west end              clock         \-       \-
West   1 to 10       ``core_rst_n``, ``fabric_rst_n``                    asynchronous  \-       \-
West   1 to 10       ``fabric_clk``                                      clock         \-       \-
West   1 to 10       ``scan_en``, ``scan_mode``                          static        \-       \-
West   10 to 22      ``scan_core_in``, ``scan_core_out``                 core_clk      500      500
West   10 to 22      ``scan_fabric_in``, ``scan_fabric_out``             fabric_clk    800      800
West   22 to 40      ``ahb_*``                                           fabric_clk    800      800
West   40 to 50      ``cpl_*``                                           core_clk      500      500
West   50 to 53      ``plane_down[3:0]``                                 asynchronous  \-       \-
West   above 53      ``desc_*``                                          core_clk      500      500
East   \-            none                                                \-            \-       \-
=====  ============  ==================================================  ============  =======  ========

The scan ports are used only by the tester, and their ``func`` budgets
keep their paths short.

2.2 Drivers and loads
---------------------

Every input is timed as driven by the Y pin of ``BUFx4_ASAP7_75t_R``, and
every output as loaded with 4 fF. A weaker driver or a larger load lies
outside what the block is signed off for.

Some ports carry no information. Host write strobe 0 (``hwN_strb[0]``) is a
constant 1, since every beat writes its first byte. The inputs
``ahb_htrans[0]``, ``ahb_hwdata[31:15]`` and ``plN_rsp_hdr[31:27]`` are not
read.

2.3 Asynchronous and static inputs
----------------------------------

``plane_down``, ``core_rst_n`` and ``fabric_rst_n`` have no budget. Inside
the block each enters only a two-stage synchronizer, and its path from the
pin is bounded to 1,111 ps with no hold check. A ``plane_down`` pulse
shorter than two ``core_clk`` periods may be missed (RSJ Interface
Description, section 10). ``scan_en`` and ``scan_mode`` are constants in
each mode (low in ``func``, high in ``shift``) and are not timed.

3 Clocks
========

3.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. They meet only in the
register handshake of the AHB bridge, which crosses by toggles through
two-stage synchronizers (RSJ Design Plan, section 5.2). The following
table gives them.

==============  ===========  ==========  ==========  ===========  ============================
Clock           Frequency    ``func``    ``shift``   Uncertainty  Loads
                             (ps)        (ps)        setup, hold
==============  ===========  ==========  ==========  ===========  ============================
``core_clk``    900 MHz      1,111       10,000      30, 8 ps     everything but the AHB slave
``fabric_clk``  500 MHz      2,000       10,000      30, 8 ps     AHB slave half of the bridge
==============  ===========  ==========  ==========  ===========  ============================

Cells and nets are derated by 5% early and late, the macros by 10%
because their Liberty view is typical only. ``core_clk`` enters at the
south-west corner and drives a pre-placed trunk to the die centre and a
balanced H-tree (RSJ Design Plan, section 6.1). ``fabric_clk`` has a small
tree of its own and is not balanced to ``core_clk``.

3.2 Measured tree
-----------------

The following table gives the tree for the NIC top's clock balancing, in
``func`` mode. Insertion is the latest rising-edge arrival from the clock
pin at any register or macro clock pin, and skew the spread of those
arrivals, read with the SDC's driver and derates on the routed and
extracted database. Insertion must stay below 350 ps and skew below 80 ps.
R17, the signed-off layout, meets both (322.5 ps and 70.8 ps on
``core_clk`` at SS, the own ``check_clock_tree.tcl``, run record R17,
section 5), and so did R16, whose figures the table keeps (run record R16,
section 8); R15 missed both on ``core_clk``.

==============  ======  ===========  ========  ===========  ========  =====
Clock           Corner  Insertion    Skew      Insertion    Skew      Run
                        (ps), R16    (ps),     (ps), R14b   (ps),
                                     R16                    R14b
==============  ======  ===========  ========  ===========  ========  =====
``core_clk``    SS      322.4        70.0      326.4        77.3      R16
``core_clk``    TT      263.3        63.5      262.6        61.9      R16
``core_clk``    FF      236.2        64.4      231.5        60.7      R16
``fabric_clk``  SS      65.7         2.3       68.9         3.8       R16
``fabric_clk``  TT      48.8         2.2       51.6         3.4       R16
``fabric_clk``  FF      39.8         2.3       42.4         3.3       R16
==============  ======  ===========  ========  ===========  ========  =====

The skid registers that capture the plane and descriptor ports are
clocked early on purpose, which sets the minimum of the spread. The ECO
stage makes the earliest of them later by threshold voltage, so that every
skid register leads the mean arrival by at most 40 ps at SS. On the
extraction of R16's routed database, after the ECO pass, the earliest
register stood at 252.4 ps against a mean of 289.9 ps, and the latest at
322.4 ps. In ``shift`` mode the ``core_clk`` skew is 40.4 and 36.9 ps at
SS and FF (R14b 54.3 and 41.6). The worst clock pin slew at TT is 45.0 ps
on ``core_clk`` and 12.9 ps on ``fabric_clk`` (R16). Sign-off's port skew
of ``core_clk`` is 34.4 ps at SS against 55.6 ps (R16).

The reference of every budget is sign-off's mean arrival at the port
registers, which was 258.4, 209.8 and 186.4 ps at SS, TT and FF in R08.
Sign-off's clocks check, which reads it, did not report for R09 or R10,
and its result for R12 is given in run record R12, section 4.

4 Timing model
==============

The Liberty models are written by OpenROAD from the final database, one
corner per OpenROAD session, with that corner's kit libraries and SPEF.
The SDC used for them sets no driving cell on the clock ports, so the clock
slew at those pins is the one of the NIC top's own tree. The macros have
only a typical view, which every corner reads. The following table gives
the corners.

======  ==============================  =================  ====================
Corner  Kit libraries                   Operating point    Arcs a model
======  ==============================  =================  ====================
SS      ASAP7 NLDM, LVT, RVT and SLVT   0.63 V, 100 C      9,568 (R12)
TT      ASAP7 NLDM, LVT, RVT and SLVT   0.70 V, 25 C       9,568 (R12)
FF      ASAP7 NLDM, LVT, RVT and SLVT   0.77 V, 0 C        9,568 (R12)
======  ==============================  =================  ====================

Each corner has two models, because OpenROAD's model writer keeps one
clock-to-output delay an output, the late one. The following table gives
the files and their use at the NIC top.

==========================  ============================  ==================================
File                        Clock to output               Read by the top for
==========================  ============================  ==================================
``rsj_<corner>.lib``        late arrival                  setup (``read_liberty -max``)
``rsj_<corner>_early.lib``  early arrival                 hold (``read_liberty -min``)
==========================  ============================  ==================================

The early model is derived from the late one by
``flow/scripts/views_early.tcl`` in a session of its own. Each
clock-to-output table is moved by the gap between the early and the late
arrival at the bare port, so its load dependence is the late table's. Both
paths end in the same output driver, which sees only a different input
transition. The setup and hold arcs of the two models are the same. In
R16 the early clock to output lies up to 378.8 ps below the late one at
SS, 283.0 ps at TT and 229.0 ps at FF. A top that read the late model
alone for hold would be optimistic by that much.

Setup is signed off at SS and hold at FF. The models carry the timing
limits of section 8.1. ``check_timing_model.tcl`` compares every arc of
both models, 9,568 each a corner in R16, with flat timing of the routed block
under the same port conditions, the early model's clock-to-output arcs
with the early arrival. None differs by more than 2 ps. The check reads
each output at the bare port only, where the early tables are built, so
the load dependence of the early tables is not compared. The models leave
out the SDC's derates, so flat setup lies up to 37.1 ps and hold up to
28.6 ps above them at SS (R16). A top must therefore apply its own derates to
the block's arcs.

5 Resets and bring-up
=====================

5.1 Resets
----------

ASAP7 has no scan flop with an asynchronous clear, so every register of
the block has a synchronous reset. Each reset port is synchronized on both
edges by a two-stage synchronizer in its own clock and registered once
more in each unit. It is also synchronized into the other clock, where it
clears that side of the register crossing. The following table gives the
behaviour (RSJ Interface Description, section 9).

================  =============================  ======================================  ==================
Reset             Enters and leaves reset        Outputs during reset                    Minimum low time
================  =============================  ======================================  ==================
``core_rst_n``    third rising ``core_clk``      valid and ready of every core port      20 ns, 18 cycles
                  edge after the port falls      low, AHB accesses end in ERROR          of ``core_clk``
                  or rises
``fabric_rst_n``  third rising ``fabric_clk``    ``ahb_hreadyout`` high, ``ahb_hresp``   20 ns, 10 cycles
                  edge after the port falls      low, ``ahb_hrdata`` 0, data path        of ``fabric_clk``
                  or rises                       unaffected
================  =============================  ======================================  ==================

Setup at the first stage can add one edge to either figure. Both clocks
must run during a reset. The longest chain of reset steps, including the
handshake clear across both clocks, ends 16.7 ns after the port falls
(RSJ Design Plan, section 5.3), which the 20 ns minimum covers. Only
control outputs are defined after a reset. In R12's four-state run on the
final netlist all 16 control outputs were known after release. The data
outputs were counted in R08 only, where 1,818 of 1,858 bits stayed unknown
until their first transfer. With ``scan_mode`` high the reset ports bypass
the synchronizers (section 7.1).

5.2 Plane enable after a core reset
-----------------------------------

Planes leave a core reset fenced, disabled and drained, with nothing
outstanding. No sub-request is issued until software enables a plane
(RSJ Interface Description, sections 6.4 and 9.1). The block is brought up
in this order:

1. Run both clocks and hold both resets low for at least 20 ns, then
   release them.
2. Wait until the core has left reset. Until then every AHB access ends
   with ERROR, and afterwards ID reads 0x52534A01.
3. If the macros are to be tested, run BIST now (section 7.2), since the
   block is idle.
4. Write READ_LIMIT_N and BEAT_LIMIT_N if the reset values (0x20 and
   0x1000) do not suit the planes.
5. For each plane in use, make sure that the plane has answered or
   discarded every sub-request issued to it before the reset and that
   ``plane_down[N]`` is low, then set bit N of CONTROL.

Plane N enters service in the first cycle in which its drain is complete,
``plane_down[N]`` is low and its enable bit is set, and its fenced bit in
STATUS then clears. Up to 7 descriptors sent earlier are accepted (5 or 6
for reads of more than 4,096 bytes, RSJ Interface Description, section
5.1) and wait for an eligible plane.

6 Power
=======

6.1 Supply and bumps
--------------------

The block has one supply pair, VDD and VSS at 0.7 V. The bumps form a
50 um checkerboard of VDD and VSS, centred on the die with a VDD bump at
the south-west, so the nearest bumps of one rail are 70.7 um apart. Each
bump is a 16 um pad on M9, fed at every crossing of an M8 and an M9 strap
of its rail under the pad (55 VDD and 54 VSS points in R09 and R10). The grid has
M1 and M2 rails, M5 and M7 vertical straps, M6 horizontal straps, and
2.0 um straps every 6 um of each rail on M8 and M9 (RSJ Design Plan,
section 7.2). If the NIC top places the bumps otherwise, the drop must be
analysed again.

6.2 Power figures
-----------------

The following table gives the power of the two bench workloads. Sign-off
and the own analysis both take the macro power from the macro's Liberty
view together with the specification's 2.0 mW each. The split between
those two sources was not examined. Sign-off's power check passed on R16
and gave 117.41 mW for the virus window (R15 117.52 mW, R14b 116.69 mW,
R12 121.79 mW); by class (``scripts/power_units.py`` on its per-instance
power) clock 14.90, flops 26.31, macros 56.29 and logic 19.92 mW. The own
sustained analysis of R16 gave 99.93 mW (cells 44.13, macros 55.79 mW). The sign-off
rows below add the specification's 2.0 mW for each of the eight macros to
the sum of the per-instance power file that the check wrote.

===========  ===========  ================================================  ==============================  =====
Workload     Total (mW)   Parts (mW)                                        Analysis                        Run
===========  ===========  ================================================  ==============================  =====
Virus        116.69       per-instance sum 100.69 with the macros'          sign-off power (per instance),  R14b
                          Liberty power, 16.0 for the eight macros; by      bench virus, ``func``, TT
                          class clock 14.83, flops 26.39, macros 56.34,
                          logic 19.12 (``scripts/power_units.py``)
Sustained    99.57        cells 43.78, macros 55.79                         own static analysis, method of  R14b
                                                                            run record R08b, bench
                                                                            sustained run, extracted, TT
Virus        121.79       per-instance sum 105.79 with the macros'          sign-off power (per instance),  R12
                          Liberty power, 16.0 for the eight macros          bench virus, ``func``, TT
Virus        121.22       by unit (``scripts/power_units.py``)              own static analysis, method of  R12
                                                                            run record R08b, bench virus
                                                                            run, extracted, TT
Virus        122.6        clock 16.5, sequential 27.4, combinational        sign-off power, bench virus     R08
                          22.4, macros 56.3                                 window of 444.4 ns, ``func``,
                                                                            TT, 100% of pins annotated
Sustained    103.38       cells 47.58, macros 55.79                         own static analysis, method of  R12
                                                                            run record R08b, bench
                                                                            sustained run, extracted, TT
===========  ===========  ================================================  ==============================  =====

Activity comes from zero-delay simulation, so glitch power is not counted.
Since R12 the virus window also carries AHB register traffic, and the
second tag of each plane pair follows two cycles after the first. The R08
row predates both.

Read with one method (the own analysis by unit, R12), the virus run draws
more than the sustained run in every lane, tag table and scoreboard, in
the intake, splitter, walker, counter file and completion unit, and in the
registers, the AHB bridge and BIST. It draws the same in the clock tree
(16.912 mW, with the same clock-gate duty), the parent store (27.916 mW,
the macros' Liberty power), the reset synchronizers and the
``plane_down`` synchronizers. The top-level glue draws less (4.58 against
4.73 uW).

6.3 IR drop
-----------

The limit is 3% of 0.7 V at 1.25 times the virus power, which is 2.4%
(16.8 mV) at the virus power itself. On R16, sign-off's ir check read
VDD 1.60% (11.17 mV) and VSS 1.84% (12.86 mV) at 117.41 mW, and the own
sustained analysis VDD 1.53% and VSS 1.74% at 99.93 mW; VDD is worst at
(31.16, 60.75) um and VSS at (32.02, 96.66) um by the intake's clock
buffer ``clkbuf_1_1__f_u_intake.d2_clk`` (maps ``runs/images/r16_ir_*.png``).
The following table gives the static drop of each rail in R14b and in
R12. The virus workload was analysed by
sign-off's ir check and the sustained workload by the own analysis, whose
method was matched to sign-off's in run record R08b.

======  ===============================  ==========================================
Rail    Virus (sign-off, R14b)           Sustained (own, R14b)
======  ===============================  ==========================================
VDD     1.70% (11.88 mV) at 116.69 mW,   1.61% (11.28 mV) at 99.57 mW, same
        worst point (25.16, 76.95) um    point
        in the parent store's pin
        channel
VSS     1.39% (9.76 mV), worst point     1.29% (9.03 mV), same point
        on the plane 3 scoreboard,
        (206.52, 108.67) um
======  ===============================  ==========================================

======  ===============================  ==========================================
Rail    Virus (sign-off, R12)            Sustained (own, R12)
======  ===============================  ==========================================
VDD     1.90% (13.31 mV), worst point    1.79% (12.53 mV) at hold buffer
        in the parent store's pin        ``hold19516``, (25.30, 76.95) um
        channel
VSS     1.43% (10.03 mV), worst point    1.32% (9.22 mV) at the plane 3
        on the plane 3 scoreboard        scoreboard macro, (206.52, 108.67) um
======  ===============================  ==========================================

Both rails pass the 2.4% limit in R14b and in R12. The maps of R14b are
``runs/images/r14b_ir_virus_vdd.png``, ``r14b_ir_virus_vss.png``,
``r14b_ir_sustained_vdd.png`` and ``r14b_ir_sustained_vss.png``. The own analysis of the virus run
read VDD 1.89% and VSS 1.41% at 121.22 mW (R12). Run record R12 gives
one map for each rail and workload, with its power, the bumps of its rail,
its worst point and a scale in mV and in percent of 0.7 V
(``runs/images/r12_ir_virus_vdd.png``, ``r12_ir_virus_vss.png``,
``r12_ir_sustained_vdd.png`` and ``r12_ir_sustained_vss.png``).

7 Test
======

7.1 Scan
--------

Every register is an ``SDFHx1`` scan flop, and each chain holds registers
of one clock only, so no lockup latch is needed. ``SDFHx1`` has only a QN
output, so every stage inverts and a chain of odd length returns its input
inverted. Clock gates take ``scan_en`` on their test enable, so every gated
branch shifts. The eight macros are not on the chains and are tested by
BIST. The following table gives the chains.

==============  ======  ============================================  ================  ==============  =====
Clock           Chains  Ports                                         Length (flops)    Load at 10 ns   Run
==============  ======  ============================================  ================  ==============  =====
``core_clk``    16      ``scan_core_in[i]`` to ``scan_core_out[i]``   1,156 to 1,157    11.57 us        R16
``fabric_clk``  2       ``scan_fabric_in[i]`` to                      41                0.41 us         R16
                        ``scan_fabric_out[i]``
==============  ======  ============================================  ================  ==============  =====

The tester applies this protocol:

1. Hold ``scan_mode`` high for the whole test. The reset ports then reach
   the logic without the synchronizers, and are held high (released)
   unless a pattern drives them.
2. To shift, set ``scan_en`` high and run both clocks at 10 ns (100 MHz).
   Scan inputs must arrive, and scan outputs are valid, within the 3,000 ps
   budgets of the ``shift`` mode.
3. To capture, set ``scan_en`` low for the capture pulses, then high again
   to unload.
4. In functional operation hold ``scan_en`` and ``scan_mode`` low.

The R16 final netlist shifted every bit through all 18 chains in the own
zero-delay flush (18,582 registers).

7.2 BIST
--------

BIST runs March C- over all eight macros in parallel, in six elements of
129 steps and a last compare, which takes 775 ``core_clk`` cycles (0.86 us
at 900 MHz). Each step reads one word and writes the word read in the step
before, so the two ports of a macro never meet on one address. While BIST
runs, ``desc_ready`` and every ``plN_rsp_ready`` are low and no
sub-request or completion is sent. Macro contents are undefined afterwards.
The following table gives the registers involved (RSJ Interface
Description, sections 7.2 and 8).

=======  ======  ======  =========================================================
Offset   Name    Bits    Use
=======  ======  ======  =========================================================
0x008    STATUS  13      idle, required for a start
0x00C    BIST    0       write 1 to start, read busy
0x00C    BIST    1       done
0x00C    BIST    2       fail, set when any macro failed
0x00C    BIST    3       refused, set when a start was written while not idle
0x00C    BIST    11:8    failing scoreboards of planes 0 to 3
0x00C    BIST    15:12   failing parent store macros 0 to 3
=======  ======  ======  =========================================================

On R12's final netlist, sign-off's gate-level run of the bench's BIST test
read 0x00000002 (done, no fail), and the run with a stuck bit planted in
parent store word 2 read 0x00004006 (done, fail, parent store macro 2).

Software checks that STATUS reads idle, writes 0x1 to BIST, and polls BIST
until busy clears and done is set. Fail and the failing-macro bits then
give the result. A start written while the block is busy or not idle is
refused and changes nothing else. Done, fail, refused and the failing-macro
bits hold until the next accepted start.

8 Known limits and open items
=============================

8.1 Limits of use
-----------------

- One read a cycle is sustained only while each read lives for at most 94
  cycles, which holds a plane round trip of up to 75 cycles (RSJ Interface
  Description, section 4.3, and RSJ Design Plan, section 1).
- A plane whose generation has reached 255 and that is lost again with
  sub-requests outstanding stays fenced until a core reset (RSJ Interface
  Description, section 6.5).
- A sub-request reissued after a plane loss returns every beat again, so
  host bytes already written can be written a second time with the same
  data (RSJ Interface Description, section 6.2).
- The macro has only a typical Liberty view. Its timing is derated by 10%,
  and its power rests partly on the specification's figure, which makes
  power and IR drop estimates.
- Sign-off times the ``func`` and ``shift`` modes only, with ``scan_en``
  constant in each, so capture cycles and the ``scan_en`` transition are
  not timed. The own scan flush covers shift only, not capture or the reset
  bypass.
- Hold at FF passes by +2.0 ps in both modes (R17; R16 +1.9 ps, R14b +2.1 ps, R12 +0.1 ps). Port conditions
  or clock arrivals other than those of sections 2.2 and 3 must be timed
  again for hold.
- The timing models leave out the SDC's derates (section 4). Each
  corner's clock-to-output delays come as two models, the late one for
  setup and the early one for hold; the early tables are the late tables
  moved by the gap at the bare port, so their load dependence is the late
  one's and was compared with flat timing at the bare port only
  (section 4).
- The virus run draws no more power than the sustained run in the clock
  tree and the reset synchronizers (R16), and in R12 also the parent
  store and the top-level glue (section 6.2), so in those units it is not
  a worst case.

8.2 Open items
--------------

R17, whose views are committed, is signed off: its sign-off run ended
SIGNOFF PASS in both modes, with setup +6.1 ps at SS and hold +2.0 ps at
FF, no pin over a slew limit, power 117.60 mW and IR drop VDD 1.60% and
VSS 1.83% at the virus power (run record R17, section 5). R16's one miss,
the slew of a net of 111 loads, is gone with the fanout bound. Release
1.2 has not been given, so R17 is not a release. The following table
gives the items that remain open.

==========================  ==================================================  =====
Item                        State                                               Run
==========================  ==================================================  =====
Release run                 ``make release`` has not run on R17's flow. A       R17
                            fresh clone rebuilt R17 with ``make eco`` and
                            ``make signoff``, SIGNOFF PASS with the same
                            figures (run record R17, section 7)
DRC coverage                judged on 68 of 338 windows, and 244,225 markers    R17
                            in 17 rules that stock blocks also break were
                            not judged
==========================  ==================================================  =====

The following table gives the items of R10 that R12 closed.

==========================  ================================================  ========================
Item                        R10                                               R12
==========================  ================================================  ========================
Setup at SS                 -0.8 ps, 2 endpoints from ``hw1_ready``           +15.5 ps
Utilization                 54.2% against 54.0%                               53.9%
==========================  ================================================  ========================

The following table gives the items of R09 that R10 closed.

==========================  ================================================  ========================
Item                        R09                                               R10
==========================  ================================================  ========================
Hold at FF                  -3.8 ps, plane 2 skid register to J0 data         +0.7 ps
Slew at SS                  6 pins over 0.32 ns, worst 0.340 ns               pass, worst 0.3166 ns
Clock skew, SS ``func``     96.6 ps against 80 ps                             72.8 ps
==========================  ================================================  ========================

The following table gives the items of R08 that R09 closed.

==========================  ================================================  ========================
Item                        R08                                               R09
==========================  ================================================  ========================
Final netlist function      9 registers of the plane 1 tag table differ       equiv passes,
                            from synthesis, 12 of 24 gate-level runs fail     24 of 24 gate-level runs
                                                                              pass, BIST included
RTL against netlist         the same 9 registers, 61 unmatched and 5          passes
                            undecided
Clock pin slew at TT        75.9 ps against 60 ps, 9 pins                     40.9 ps
IR drop, VSS                2.68% against 2.4%                                1.44%
==========================  ================================================  ========================

The structure and crossing checks also pass in R09, R10 and R12.
