..
   ==========================================================================
   plan.rst: design, floorplan, clocking and test plan of rsj
   ==========================================================================

===============
RSJ Design Plan
===============

Figures marked (est.) are estimates made before the first synthesis. So are
all figures that rest on the typical-only Liberty view of
``fakeregfile_128x64``. Measured figures replace them in the run records.

1 Design
========

RSJ is the RDMA read splitter and response joiner of an 800 Gb/s NIC that
spreads each queue pair over four 200 Gb/s network planes. It is one flat
ASAP7 block, ``rsj``, clocked by ``core_clk`` at 900 MHz, with about 48,000
placed cells and eight ``fakeregfile_128x64`` macros. Its ports, formats and
registers are given in RSJ Interface Description.

An accepted descriptor gets a parent slot. Its 256 bits go into the parent
store (four macros) and its slot counter in the counter file is loaded with
the number of sub-requests. The splitter cuts the read into 4,096-byte
sub-requests and issues at most one per cycle to an eligible plane. Each
sub-request takes a free tag of its plane, whose scoreboard macro holds the
host address, parent slot and generation bits 4:0.

Response beats arrive on four plane ports in any order. The joiner lane of
each plane checks a beat, reads its scoreboard entry, adds the beat offset
to the host address and writes the beat on the host write port of the same
index, with no reorder buffer. When the final beat of a tag is accepted by
the host, the lane sends a decrement to the counter file, which merges up to
four a cycle. A slot whose counter reaches zero is picked by the completion
unit, which reads the read's context from the parent store and sends the
completion. On plane loss the walker fences the plane, waits for its lane
to drain and reissues the plane's outstanding sub-requests on the planes in
service (RSJ Interface Description, section 6).

The number of parent slots is the parameter ``PARENT_SLOTS``, from 96 to
128, planned at 128. A slot takes its next descriptor two cycles after the
completion of its read is accepted, so one read a cycle is sustained only
while each read lives for at most ``PARENT_SLOTS`` - 2 cycles, from the
acceptance of its descriptor to the acceptance of its completion. A read
lives for the plane round trip plus the block's own latency. The following
table divides that latency over the pipelines of section 3.

.. table::

   ====================================================  ==========
   Part of a read's life                                 Cycles
   ====================================================  ==========
   Descriptor intake, skid and slot allocation (est.)    3
   Issue, S0 to S2                                       3
   Remaining beats of a 128-byte read on one lane        3
   Response, input skid and J0 to J3, final beat to      5
   host write
   Completion, C0 to C3, to its acceptance (est.)        5
   Block latency                                         19
   ====================================================  ==========

The testbench plane model answers after 64 cycles, so a read lives for 83
cycles and ``PARENT_SLOTS`` must be at least 85. At 128 slots one read a
cycle holds up to a plane round trip of 107 cycles, and at 96 slots up to
75. The total of 19 cycles was measured on the RTL by the lifetime probe
(``scripts/study/lifetime_probe.sv``, four planes that present each beat a
fixed number of cycles after they take the request) at round trips of 64,
75, 76 and 80 cycles, which gave 1.000, 1.000, 0.990 and 0.950 reads a
cycle at 96 slots. The split between intake and completion is estimated
from the RTL. Trial synthesis gives the cell counts
at both ends of the range, and the final value is the one at or above the
floor that comes nearest 48,000 placed cells.

2 Units
=======

Each unit is one module in one file, and macros, clock gates and
synchronizers sit behind wrappers. The following table lists the units in
the order of their risk, which is also the order of design, and gives the
region of the floorplan (section 4) that holds each.

.. table::

   ==================  ====================  ============  =======================================================
   Unit                Module                Region        Function
   ==================  ====================  ============  =======================================================
   Counter file        ``rsj_counter_file``  centre        128 parent counters, up to four merged decrements a
                                                           cycle, load at allocation, done flags
   Joiner lane (x4)    ``rsj_joiner_lane``   lane N        J0 to J3, generation and fence filter, address add,
                                                           host write skid
   Tag table (x4)      ``rsj_tag_table``     lane N        outstanding bits, remaining-beat counts, free-tag
                                                           search, outstanding read and beat counts
   Walker              ``rsj_walker``        west          fence on plane loss, drain wait, reissue
   Splitter            ``rsj_splitter``      west          current read, next sub-request, issue slot shared with
                                                           the walker
   Plane select        ``rsj_plane_select``  west          eligibility under enables and limits, round robin
   Descriptor intake   ``rsj_desc_intake``   west          skid, checks, slot allocation, parent store write
   Parent store        ``rsj_parent_store``  west, north   four macros as one 128 x 256 store, read arbiter
                                                           (walker before completion)
   Completion          ``rsj_completion``    west          done-slot pick, context read, completion port, slot
                                                           release
   Registers           ``rsj_regs``          west, south   limits, enables, status and event counters
   AHB bridge          ``rsj_ahb_bridge``    west, south   AHB-Lite slave on ``fabric_clk`` and the register
                                                           crossing
   BIST                ``rsj_bist``          west, south   March C- over all eight macros
   Macro wrapper       ``rsj_rf_128x64``     with macro    one ``fakeregfile_128x64`` and its BIST multiplexer
   Cell wrappers       ``rsj_sync2``,        where used    synchronizer, reset synchronizer, clock gate
                       ``rsj_reset_sync``,
                       ``rsj_clock_gate``
   ==================  ====================  ============  =======================================================

3 Pipelines
===========

3.1 Stages and latency
----------------------

Each stage is one ``core_clk`` cycle. A beat accepted on ``plN_rsp`` passes
an input skid and is presented on ``hwN`` four cycles later when the host
is ready, against the limit of six (RSJ Interface Description, section
4.2). J0 to J2 stall
together on a registered skid-occupied flag, which holds J1's count update
and the scoreboard output, so an accepted beat is never lost or written
twice. Every ready is registered, with a two-entry skid where a stage can
stall. Read-during-write of one macro address is never relied on, because
the macro model returns X for it.

The following table gives each stage, its work and the path class whose
budget applies (section 3.2). Logic delays are Liberty delays at the slow
corner before derating.

.. table::

   =====  ==================================================  ===========  ========  ==========
   Stage  Work                                                Budget       Budget    Logic
                                                              class        (ps)      (ps, est.)
   =====  ==================================================  ===========  ========  ==========
   Skid   plane port pins to the two-entry input skid         input        554       50
   J0     skid head to the J0 register                        register     902       50
   J0     tag to scoreboard read address                      macro in     774       60
   J0     checks to J1 (128-to-1 outstanding bit, 8-bit       register     902       250
          compare)
   J1     scoreboard read data, check of generation bits 4:0  macro out    768       120
   J1     remaining-beat count read-modify-write by tag       register     902       400
   J2     host address add (beat index at bits 11:5, carry    register     902       220
          to bit 51), strobes from the byte count
   J3     host write register and two-entry skid to ``hwN``   output       378       50
   J3     registered ``hwN_ready`` into the skid control      input        449       60
   S0     next sub-request (remote address plus 4,096,        register     902       250
          length, beat count)
   S1     eligibility, round robin, lowest free tag (found    macro in     774       550
          a cycle ahead), scoreboard and tag-state write
   S2     plane request register and skid to ``plN_req``      output       484       50
   C0     merge of up to four decrements a slot, counter      register     902       470
          write, zero detect (including about 100 ps of
          wire from lanes 0 and 3)
   C1     done-slot pick, read arbiter, parent store          macro in     774       350
          address
   C2     parent store read to the completion register        macro out    768       60
   C3     completion register to ``cpl_data``                 output       430       50
   =====  ==================================================  ===========  ========  ==========

The walker reads scoreboards up to about 200 um away (lane 3 from the west
column). Its read address is registered at the walker and its read data at
the lane, so each leg has a full cycle.

3.2 Timing budget
-----------------

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV on cells and nets
and 30 ps of setup uncertainty. The following table derives the logic time
of a register-to-register stage from the ``core_clk`` period. Flops are
``SDFHx1_ASAP7_75t_L`` after scan insertion, since LVT is the first flavour
named to synthesis.

.. table::

   ==============================================  ==========  =================================================
   Item                                            ps          Basis
   ==============================================  ==========  =================================================
   Period                                          1,111       900 MHz
   Setup uncertainty                               -30         specification's limit
   Clock to QN, derated                            -99         94 ps in Liberty (40 ps clock slew, 5.8 fF) x 1.05
   Setup                                           -25         Liberty at 40 ps data and clock slew
   Clock derate below the common tree (est.)       -10         5% early and late on about 100 ps of branch
   Data path time, derated                         947
   Logic time in Liberty delay                     902         947 / 1.05
   ==============================================  ==========  =================================================

The macro's Liberty view is typical only, so sign-off derates it by 10%.
Its read data are valid 218 ps after ``rclk``, or about 240 ps derated
(est.). The read path of J1 and C2 therefore leaves
1,111 - 30 - 240 - 25 - 10 = 806 ps derated, or 768 ps of Liberty delay
after the read (est.). On
the macro's inputs the 50 ps address setup becomes 55 ps, and the hold
buffers that every macro input needs at the fast corner take about 100 ps
at SS (est., five buffers an input). That leaves 774 ps of logic (est.)
before a macro input.

A port budget counts from the mean clock arrival at the port registers,
which may lie 30 ps from it. An input stage therefore has the period less
the input delay, the uncertainty, the setup and 30 ps. An output stage has
the period less the output delay, the uncertainty, the derated clock to QN
and 30 ps. The following table gives the results in Liberty delay.

.. table::

   =================  ========  ===========  ===========  =============
   Interface          Clock     Port delay   Input (ps)   Output (ps)
   =================  ========  ===========  ===========  =============
   Plane ports        core      444          554          484
   Host write         core      555          449          378
   Descriptor, cpl    core      500          501          430
   AHB-Lite           fabric    800          1,062        991
   =================  ========  ===========  ===========  =============

Each port path holds only a buffer and the wire from its pin, so every
port register is placed within 20 um of its pin (about 50 ps, est.).

4 Area and floorplan
====================

4.1 Area
--------

The core is sized from the cell area on the final layout, since signoff
counts utilization there (cells, taps and macros over the core, fill and
decap aside). The following table builds that area up. About 13,400 flops
(est.) become ``SDFHx1`` at scan insertion, each 0.073 um² larger than the
``DFFHQNx1`` that synthesis maps.

.. table::

   ===================================  ===========  ==================================================
   Item                                 um²          Basis
   ===================================  ===========  ==================================================
   Cells before scan (est.)             9,100        first estimate
   Scan flop swap                       +977         13,400 x (0.3645 - 0.2916)
   Cells after scan (est.)              10,100       +11%, inside the kit's 11 to 13%
   Growth to routing (est.)             +1,500       15%, middle of the kit's 8 to 24%
   Cells routed (est.)                  11,600       range 10,900 to 12,500
   Taps and end caps (est.)             200          about 7,100 ``TAPCELL`` at 0.029 um²
   Macros                               2,247        8 x 8.36 x 33.6
   Total                                14,047
   ===================================  ===========  ==================================================

At the specification's 54% this needs 26,000 um², which as a 2:1 rectangle
is 228 x 114 um. On the placement grid (0.054 um sites, 0.27 um rows) the
core is 228.96 x 114.48 um, 4,240 sites by 424 rows. Over the kit's range of
growth the same core would read 51 to 57%. The cell growth from the scan
netlist to routing has not yet been measured. The outline is fixed at RTL
freeze from the growth measured in the first full pass.

The first synthesis replaced these estimates with measured figures, which
the following table compares (run records R01 and R04). The lanes hold
seven 256-bit beats each and the tag tables 1,319 flops each, so the block
has about 40% more flops than estimated and twice the cells.

.. table::

   ===================================  ===========  ===========================================
   Item                                 um²          Basis
   ===================================  ===========  ===========================================
   Cells after synthesis, 96 slots      11,893       92,561 cells, 18,580 flops (R04)
   Scan flop swap                       +1,354       18,580 x (0.3645 - 0.2916)
   Cells and taps placed                13,615       93,750 cells after repair (R04)
   Cells after the clock tree           14,531       106,786 cells, 5,637 hold buffers (R06)
   Cells after global route repair      14,574       453 more hold buffers (R06)
   Macros                               2,247        8 x 8.36 x 33.6
   ===================================  ===========  ===========================================

The core was therefore set to 257.04 x 128.52 um (4,760 sites by 476
rows, 33,035 um²), which reads 48.0% after placement and 50.9% after
global routing (16,821 um² with the macros). Cell area grew 22.5% from
synthesis to the routed flow's last repair, of which 14.5% came with scan
and placement repair and 8.0% with the clock tree and hold repair.
Detailed routing adds no cells.

For 54% at the measured area, the core needs 31,150 um². The outline
frozen from run R09 on is a core of 249.48 x 124.74 um (4,620 sites by 462
rows, 31,120 um², 54.05% at R08's routed area) in a die of 253.80 x
126.90 um, both 2:1 with the long edges north and south. The regions of
section 4.2 shrink with the core by 3%, and the macros keep their places
relative to the north edge and the west column. R09 reads 50.9% after
placement on this core. On the final layout of run R12 the cells and taps
take 14,513 um² (105,999 cells, 5,437 hold buffers in the final netlist),
which with the macros reads 53.9% of the core against the 54.0% bar of
``check_floorplan.py``.

4.2 Regions
-----------

The die has its long edges north and south. A control column on the west
holds everything that is not per plane, and the rest of the die is four
lanes of equal width, plane 0 in the west. The following table gives the
regions, with x and y from the core's southwest corner.

.. table::

   ====================  ===============  ===============  ===============================================
   Region                x (um)           y (um)           Contents
   ====================  ===============  ===============  ===============================================
   West column           0 to 48          0 to 114         from south: AHB bridge, registers and BIST,
                                                           completion, descriptor intake, splitter,
                                                           plane select, walker, parent store macros
   Lane N (N = 0 to 3)   48 + 45N to      0 to 114         scoreboard N and tag table N at the north,
                         93 + 45N                          J1 and J2 in the middle, J3 at the south
   Counter file          about 123 to     about 34 to 80   counter file, across the lane 1 and lane 2
                         153 (est.)       (est.)           boundary, where the four lanes' decrements meet
   ====================  ===============  ===============  ===============================================

The four parent store macros stand as two face-to-face pairs, stacked north
to south and centred on the core's height. In each pair the west macro is
mirrored (MY) so that its pins face the pins of the east macro (R0). The
two pairs share one pin channel, which runs north to south between the
macros of each pair and opens north and south into the column's logic. The
stack is 8.36 + 14.04 + 8.36 = 30.8 um wide and 69.4 um tall. It stands
12 um from the west edge, which leaves a strip for the descriptor port's
skid registers and the west pins, and about 5 um to the column's east side
at 48 um. In R08 the strip was 8.64 um wide, and after the clock tree its
rows were 87 to 104% full with those registers' hold buffers.

The stack's centre lies on the VSS bump of the west column's middle row,
with VDD bumps 50 um to the north and south (section 7.1). At the top of
the column (runs R02 to R08) the store drew its VSS current from bumps 50
to 65 um away, and the spread through M8 and M9 set the block's worst VSS
rise. The following table gives the own virus estimate on placed databases
of both positions (estimated wires, no clock tree, TT).

.. table::

   ==========================  ===========  ===========  ===========  ===========
   Store position              VDD, 0.288   VSS, 0.288   VDD, M6/M7   VSS, M6/M7
                               um M6        um M6        reinforced   reinforced
   ==========================  ===========  ===========  ===========  ===========
   Top of the column           2.20%        2.67%        1.95%        2.29%
   Centred on the VSS bump     2.06%        2.32%        1.81%        2.04%
   ==========================  ===========  ===========  ===========  ===========

These figures come from the own method before it was matched to
sign-off's (run record R08b), when its grid solver counted the cells'
power twice and the macros at 2.0 mW, so they are not comparable with
sign-off's. With the store centred, sign-off read VDD 1.91% and VSS 1.44%
on R09's routed layout, and the matched method on R09's placement put the
worst VDD point at two intake clock gates at a row end west of the store
(run record R09, section 9). On R12's final layout sign-off read VDD
1.90% and VSS 1.43%, and the own sustained analysis put the worst VDD
point at a hold buffer in the store's pin channel and the worst VSS point
on plane 3's scoreboard macro.

The move cost 9 ps of setup slack at placement (+12.4 to +3.3 ps, SS,
ideal clocks, 8 and 4 threads) and 0.3% of wire length. The column's logic is about 1,700 flops and 6,000
other cells, or 1,800 um² routed (est.), against about 3,600 um² left
beside and below the stack, so its local density is about 50% (est.), under
the 65% that the column is held to.

The counter file holds 1,024 flops (128 counters of 7 bits and their done
flags) and the merge logic of each counter, about 900 um² routed (est.). At
a local density of 65% that is about 1,400 um², so it is about 30 um wide and
46 um tall, centred on the boundary of lanes 1 and 2 at the middle of the
die.

Each scoreboard macro (R0) stands about 10 um below the north edge of its
lane, which leaves rows for the plane port registers, with its pin channel
on its west side. Rows within 1.08 um of any macro are removed, so the halo
is a hard keep-out.

A macro's signal pins are 24 nm squares on M4 at a 48 nm step, and detailed
routing reaches such a pin only along an M4 track through its centre. The
macros are therefore put in place with OpenROAD's place_macro, which keeps
the origin in x and lifts it in y to the next M4 track (95.856 and
60.240 um, not the row-height multiples 95.850 and 60.210). Placed by row
height alone, every pin missed its track by 6 to 18 nm and detailed routing
of run R06 stopped on 15 pins with no path (DRT-0255). check_floorplan.py
holds every macro signal pin on its layer's tracks (rule macros/pin-tracks).

Every macro has a pin channel of at least 10 um. A macro has 146 signal and
clock pins on its 33.6 um edge with the write mask tied, which must turn
onto vertical layers in the channel. M3 alone gives 277 tracks in 10 um
(0.036 um pitch). At the mouth of the shared channel the wires of all four
parent store macros (584) meet. M3 in the channel, with M5 and M7 in the
channel and over the macros, gives about 1,100 tracks after the power
straps, so the mouth is
about half full (est.). The channels also hold the hold buffers of the
macro inputs.

The 1,024 response data bits run straight from north to south inside their
lanes. With the headers and host addresses a lane carries about 300 such
wires over 45 um, which is about a fifth of the M5 and M7 tracks of the lane
after the power straps (est.).

4.3 Pins
--------

Signals use M1 to M7. Pins of the north and south edges are on M5 and M7,
split evenly, and pins of the west edge on M4 and M6. Plane port N and host
write port N sit over lane N, so those pins use the 180 um of the lanes and
not the column. The following table gives the pin pitch against the track
pitches of the technology LEF (M4 and M5 0.048 um, M6 and M7 0.064 um).

.. table::

   =====  ==============================================  =======  =======  ==========  =========  =========
   Edge   Ports                                           Pins     Span     Mean pitch  Tracks a   Tracks a
                                                                   (um)     (um)        pin, M5    pin, M7
                                                                                        or M4      or M6
   =====  ==============================================  =======  =======  ==========  =========  =========
   North  ``plN_req``, ``plN_rsp``, N = 0 to 3 west to    1,552    180      0.116       4.8        3.6
          east (388 a lane)
   South  ``hwN``, N = 0 to 3 west to east (342 a lane)   1,368    180      0.132       5.5        4.1
   West   descriptor, completion, ``plane_down``,         456      114      0.250       10.4       7.8
          AHB-Lite, scan, clocks and resets
   =====  ==============================================  =======  =======  ==========  =========  =========

Over the whole north edge the mean pitch would be 0.147 um. ``core_clk`` is
at the southwest corner, where the host-side clock spine arrives. The west
pins are ordered from south to north as their units are: clocks and resets,
AHB-Lite and scan, completion, descriptor, ``plane_down``.

5 Clocks, modes and resets
==========================

5.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other in both modes. The
following table gives them.

.. table::

   ==============  ==============  ==============  ===============  ==================================
   Clock           ``func``        ``shift``       Uncertainty      Loads
                   period (ns)     period (ns)     hold, setup
   ==============  ==============  ==============  ===============  ==================================
   ``core_clk``    1.111           10              8 ps, 30 ps      everything but the AHB slave half
   ``fabric_clk``  2.0             10              8 ps, 30 ps      AHB slave half of the bridge
   ==============  ==============  ==============  ===============  ==================================

The modes are set by case analysis on the scan inputs, as the following
table gives.

.. table::

   =========  =============  ===============  ===============================================
   Mode       ``scan_en``    ``scan_mode``    Timing
   =========  =============  ===============  ===============================================
   ``func``   0              0                functional periods and port budgets, SS and FF
   ``shift``  1              1                both clocks at 10 ns, port budgets 3.0 ns
   =========  =============  ===============  ===============================================

5.2 Crossings
-------------

Signals cross between the clocks only in the register handshake,
``plane_down`` and the resets. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 1.111 ns with ``set_false_path
-hold``. The handshake is a request toggle from the fabric half and an
acknowledge toggle from the core half, each through a two-stage
synchronizer. The address, write data and read data that travel with a
toggle are held in registers that change only with the toggle. They are
read at least two cycles of the receiving clock after the toggle changes,
which is longer than the 1.111 ns bound, so they are settled when read.

.. table::

   =====================  =================  ===============  ====================================
   Crossing               From               To               Scheme
   =====================  =================  ===============  ====================================
   Register request       ``fabric_clk``     ``core_clk``     toggle, two stages, held data
   Register acknowledge   ``core_clk``       ``fabric_clk``   toggle, two stages, held data
   ``plane_down[3:0]``    asynchronous       ``core_clk``     two stages each bit
   ``core_rst_n``         asynchronous       both clocks      reset synchronizer in each domain
   ``fabric_rst_n``       asynchronous       both clocks      reset synchronizer in each domain
   =====================  =================  ===============  ====================================

5.3 Resets
----------

ASAP7 has no scan flop with an asynchronous reset, so every register has a
synchronous reset. Both edges of each reset are synchronized by two stages
in its own domain, and each unit registers the synchronized reset once
more, which keeps the reset fan-out inside the unit. The logic therefore
enters reset at the third clock edge after the reset port falls and leaves
it at the third edge after it rises, with one more edge if the first stage
misses setup (RSJ Interface Description, section 9). Each reset is also
synchronized into the other domain, where that domain's half of the
register crossing drops a pending request. A fabric reset alone leaves the
request toggle and its held word unchanged, so the core half takes a
request in flight whole or drops it. They are cleared only while the
fabric half sees both domains in reset, which can last up to three
``fabric_clk`` edges after the core has left reset. The registered fabric
reset then reaches the core half one ``fabric_clk`` cycle (2 ns) before the
cleared toggle, more than the 1.111 ns bound of either path, so the core
half sees the reset first and ignores the toggle.

Valid and ready outputs of the data ports are gated by the registered
reset, so they fall at the edge at which the logic enters reset and change
only at clock edges. They are not forced low asynchronously, because an
asynchronous assertion changes valid and ready inside the sampling window
of the neighbouring blocks.

The minimum length of each reset is the time until every register that it
clears has seen one edge in reset and the two halves of the register
crossing agree. The following table follows the longest chain for each
reset, with times from the fall of the reset port.

.. table::

   +------------------+----------------------------------------------+------------------+----------+
   | Reset            | Step                                         | Cycles           | Ends at  |
   |                  |                                              |                  | (ns)     |
   +==================+==============================================+==================+==========+
   | ``core_rst_n``   | Core logic enters reset (two stages, unit    | 4 ``core_clk``   | 4.4      |
   |                  | register, one edge for setup)                |                  |          |
   +------------------+----------------------------------------------+------------------+----------+
   |                  | Core pipelines and state cleared             | 1 ``core_clk``   | 5.6      |
   +------------------+----------------------------------------------+------------------+----------+
   |                  | Fabric half sees the core reset (two stages, | 3 ``fabric_clk`` | 10.4     |
   |                  | one edge for setup)                          |                  |          |
   +------------------+----------------------------------------------+------------------+----------+
   |                  | A request toggled up to then reaches the     | 3 ``core_clk``   | 13.7     |
   |                  | core half                                    |                  |          |
   +------------------+----------------------------------------------+------------------+----------+
   |                  | Acknowledge pulled level with the request    | 1 ``core_clk``   | 14.8     |
   +------------------+----------------------------------------------+------------------+----------+
   | ``fabric_rst_n`` | Fabric logic enters reset (two stages, unit  | 4 ``fabric_clk`` | 8.0      |
   |                  | register, one edge for setup)                |                  |          |
   +------------------+----------------------------------------------+------------------+----------+
   |                  | The reset and a request sent up to then      | 3 ``core_clk``   | 11.3     |
   |                  | reach the core half (two stages, one edge    |                  |          |
   |                  | for setup)                                   |                  |          |
   +------------------+----------------------------------------------+------------------+----------+
   |                  | A register access already started completes  | 2 ``core_clk``   | 13.6     |
   +------------------+----------------------------------------------+------------------+----------+
   |                  | Acknowledge pulled level with the request    | 1 ``core_clk``   | 14.7     |
   +------------------+----------------------------------------------+------------------+----------+

The longest chain ends after 14.8 ns. Each reset must therefore be held
low for at least 20 ns with both clocks running, which is 18 cycles of
``core_clk`` and 10 of ``fabric_clk`` and leaves 5.2 ns of margin. An
acknowledge that is still in the fabric half's synchronizer when the reset
ends is handled by the bridge, which starts no new request until the two
toggles agree.

6 Clock tree
============

6.1 ``core_clk``
----------------

``core_clk`` enters at the southwest corner, and most of its sinks lie
north and east. A pre-placed trunk on M6 and M7 runs 171 um from the pin to
the centre of the die (114 um east, 57 um north), and feeds a balanced
H-tree whose taps cover the four lanes and the west column. The far
northeast corner is another 171 um from the centre, so the longest path
from the pin is 342 um of wire.

Unbuffered, 342 um of M5 would take 194 ps of wire delay alone (Elmore,
0.5 r c L², with 19.3 ohm/um and 0.172 fF/um from the platform's layer RC,
since the technology LEF gives no resistance), and its slew would break the
clock pin limit. The tree is therefore built of ``BUFx12f`` repeaters about
70 to 85 um apart. The platform estimates clock wires at 51 ohm/um, which
puts 37 ps of wire delay into an 85 um segment instead of 16 ps and makes
the tree builder add buffers, so the flow sets the clock wire RC to M5's. The
following table derives the insertion delay at the slow corner.

.. table::

   ===============================================  ==========  ===========  ==============================
   Part                                             Wire (um)   Delay        Basis
                                                                (ps, est.)
   ===============================================  ==========  ===========  ==============================
   Clock pin buffer                                 \-          30           ``BUFx12f`` LVT at SS
   Trunk, M7 and M6, two segments                   171         78           39 ps a segment (30 buffer,
                                                                             9 wire)
   H-tree to the northeast leaf tap, M5 and M6      135         79           two segments of about 67 um
   Two leaf levels                                  40          70           about 35 ps each at 10 to
                                                                             30 fF
   Clock gate on joiner data registers              \-          40           ``ICGx1`` to its sub-tree
   Insertion                                                    297
   ===============================================  ==========  ===========  ==============================

The tree is built to 300 ps insertion, which leaves 50 ps under the
specification's 350 ps. Skew is built to 50 ps against the limit of 80 ps.
The estimate adds about 16 ps from leaf load differences over two levels,
about 10 ps from the H-tree's unequal arms over the column and the lanes,
and up to 20 ps where gated and free branches are balanced.

Clock gates are few and coarse. Each gates at least 64 registers, and they
sit on the joiner data registers, one for each data register of a lane (J0
to J3 and the two skid entries). That makes about 24 gates of 288 to 340
registers each (est.), and the tree is balanced through them. The port
registers reach their clock within 30 ps of the mean arrival, as signoff
checks. The macro clock pins are taken off the macro tree that the tree
builder makes and hung on the register tree, so that each macro is clocked
with the flops that drive it. Each macro's clock buffer drives 50 fF, so it
is fed one level above the leaf buffers, from the input net of the buffer
that drives the nearest leaf buffer: the nearest that reaches it without
crossing a register file, within 50 um, and otherwise the nearest. Fed
beside the leaf buffers, as far as run R15, the macros clocked 20 to 40 ps
after the registers around them.

The register files block M1 to M4, so a horizontal clock wire on M4 cannot
cross one, and a branch that reaches its buffers only across the parent
store is routed around it. In R15 three leaf buffers west of the parent
store hung from a branch buffer 38 um east of them; the wire took 176 um
through the 2 um channel between the macro rows, and their registers
clocked 118 ps after the earliest register at SS. After the tree is built,
the buffers that their driver reaches only across a register file, by
either L-shaped route, get a driver of their own at their centre, a buffer
of the same cell and level fed from the first driver's input net, where
that centre lies outside the register files and is reached without a
crossing; otherwise they are left as built.

The gates are fed one H-tree level above the taps, by feed buffers of at
most six gates each, because a gate and its own sub-tree add about one
level to a branch. After the tree is built, the mean slow-corner arrival of
each branch (a tap's free registers, or a gate's registers) is measured,
and every branch that is earlier than the mean of the gated registers by
more than half a buffer gets buffers of about 15 ps each at its root. Only
early branches can be corrected this way, so the latest branch sets the
insertion delay.

Gates whose registers lie within an eighth of the core's width of its
centre line are fed from buffers at the centre. Fed from a parent node, the
gates of lane 1 came out 33 ps late in run R08, which the balance cannot
undo. The ten skid gates, which clock the registers that capture the plane
and descriptor ports, are fed from the trunk at the centre, one level above
the other gates, and are left out of the balance. Their registers then
capture before the mean arrival from which the input budgets count, which
took the port paths' hold buffers from 4,991 to 2,267 in run R09. In R09
lane 1's skid registers, next to the centre feed, captured 59.4 ps before
the mean at SS, beyond sign-off's 5% of the period for port registers, and
the spread of arrivals reached 96.6 ps. The ECO stage makes any skid that
leads the mean by more than 40 ps at SS later by the threshold voltage of
its gate and first buffer (run R12: skew 72.7 ps at SS, 63.4 ps at TT and
67.5 ps at FF, insertion 317.9 ps at SS). A leaf
buffer more than 8 um from the centre of its registers is moved there
before legalization. In R08 one such leaf, 19 um from its nine registers,
gave them 75.9 ps of clock slew at TT against the limit of 60 ps.

6.2 ``fabric_clk``
------------------

``fabric_clk`` has a small tree of its own from its west pin to the AHB
slave half of the bridge in the southwest of the column (about 100
registers, est.). It is not balanced to ``core_clk``, since the two are
asynchronous.

7 Power grid and IR drop
========================

7.1 Supply and load
-------------------

The bump array has a 50 um pitch with VDD and VSS in a checkerboard, so the
nearest bumps of one rail are 70.7 um apart and each rail has one bump per
5,000 um². This is the stricter reading of the requirement, and a grid that
meets it also meets a 50 um pitch for each rail. The core holds about ten
bump sites, five or six a rail. Each bump is a 16 um pad on M9, and signoff
is given one source point at each strap crossing under the pad. The array
is aligned with a VDD bump at the core's southwest corner. If the NIC top
places it otherwise, the drop is checked again.

The specification's limit is 3% of 0.7 V at 1.25 times the power-virus
power, which is 2.4% (16.8 mV a rail) at the virus power that signoff
measures. The following table gives the first power estimate.

.. table::

   ===================================  ===========  ===========================================
   Item                                 Value        Basis
   ===================================  ===========  ===========================================
   Logic (est.)                         44 mW        first estimate at the virus load
   Macros                               16 mW        8 x 2.0 mW, the specification's figure
   Total (est.)                         60 mW        86 mA a rail at 0.7 V
   Average density (est.)               2.3 W/mm²    over 228 x 114 um
   Local density (est.)                 3.5 W/mm²    counter file and macro buffer clusters
   Current a bump (est.)                25 mA        3.5 W/mm² over 5,000 um² of one rail
   ===================================  ===========  ===========================================

7.2 Grid
--------

The grid uses M1 and M2 rails under the rows, M5 and M7 vertical straps and
M6 horizontal straps, and M8 and M9 carry only power. The following table
gives the straps of each rail.

.. table::

   =====  ===========  ===========  ===========  ===========================================
   Layer  Direction    Width (um)   Pitch (um)   Note
   =====  ===========  ===========  ===========  ===========================================
   M1     horizontal   0.018        0.54         rails, with M2
   M2     horizontal   0.018        0.54         rails
   M5     vertical     0.12         5.4          about 6% of the M5 tracks, both rails
   M6     horizontal   0.416        2.7          15% a rail
   M7     vertical     0.544        2.7          20% a rail
   M8     horizontal   2.0          6.0          33% a rail
   M9     vertical     2.0          6.0          33% a rail
   =====  ===========  ===========  ===========  ===========================================

The plan asked for 40% metal a rail on M8 and M9. The technology LEF lets
straps under 0.5 um wide stand 0.04 um apart, but the kit's width table
ends at 2.0 um and straps 1.0 um or wider need 1.0 um beside a long run, so
the densest mesh is a pair of 2.0 um straps every 6 um (33% a rail). M6 and
M7 therefore carry part of the spread from the bumps, at widths from their
width tables. The own virus estimate on the R07 clock-tree database read
VSS 3.16% with M6 at 0.288 um and M7 every 10.8 um, and 2.67% with the
straps of this table. The deck's check of the grid comes from signoff's
drc on the first full run that builds it. Sign-off's grid check passed on
run R12 (7 of 7).

7.3 Drop budget
---------------

The grid is designed for 1.8% at the local density of 3.5 W/mm², which
leaves 0.6 points of margin to the 2.4% limit. The following table splits
the design target between the levels of the grid and gives the estimate
for each level.

.. table::

   ===========================  ===========  ===========  ===================================================
   Level                        Share (%)    Estimate     Basis
                                             (%, est.)
   ===========================  ===========  ===========  ===================================================
   M9 and M8 mesh               0.7          0.56         25 mA spread from a 16 um pad over 5,000 um²,
                                                          signoff's 0.4 ohm/sq at 40% metal giving
                                                          1.0 ohm/sq a rail
   M7, M6 and M5 straps         0.4          0.15         distributed drop between crossings (M5 0.05,
                                                          M6 0.07, M7 small)
   Vias V1 to V8                0.5          0.3          0.1 to 0.3 mA a crossing through cut arrays
                                                          thinned to the deck's spacing
   M1 and M2 rails              0.2          0.02         0.27 um of row a rail fed every 5.4 um
   Design target                1.8
   Margin                       0.6
   Limit                        2.4
   ===========================  ===========  ===========  ===================================================

The mesh estimate takes a uniformly loaded sheet of the bump's 5,000 um²
as a disk of radius Rc = 39.9 um, fed from a disk of the pad's area,
r0 = 9.0 um, which drops by ``I Rs (ln(Rc / r0) - 0.5) / (2 pi)``. It
rests on the 40% metal. The kit's measured case (1.3% at 1.6 W/mm² with
each rail's bumps 50 um apart) had straps of unstated width, and scaled by
current per bump alone it would read 5.7% here. The
grid is therefore checked with an estimated load on the floorplan before
the first placement, and by signoff's IR check on every full run.

The parent store and the clock buffers beside the macros are the hot spots
found by the own estimates. The store's position (section 4.2) and the M6
and M7 straps (section 7.2) answer them.

8 Test
======

8.1 Scan
--------

Full scan covers both domains, and each chain holds flops of one clock
only, so no lockup latch is needed. The fabric domain is the AHB slave half
of the bridge: its address and write data holding registers, read data,
transfer state and its synchronizers, about 100 flops (est.). The following
table derives the chains from the flop count of section 4.1.

.. table::

   ===============  ========  ================  ==============  ==================
   Clock            Chains    Flops (est.)      Length (est.)   Shift at 10 ns
   ===============  ========  ================  ==============  ==================
   ``core_clk``     16        13,300            831 or 832      8.3 us a load
   ``fabric_clk``   2         100               50              0.5 us a load
   ===============  ========  ================  ==============  ==================

``SDFHx1`` has only QN, so every stage of a chain inverts, and a chain of
odd length returns its input inverted. The scan shift simulation checks
each chain with its own length. Scan insertion is the project's own script
on the database, and no chain ends on the first stage of a synchronizer.

Chains are stitched by location after global placement, which fixes their
members and lengths. Once the clock tree is built, each chain is reordered
by leaf clock net, with the same members and ports, so that a scan link
joins two registers on one leaf buffer wherever it can. A link between
branches carries their skew as hold time, and on the first clock tree
(run record R05) such links took 9,323 of the 17,857 hold buffers.

8.2 BIST
--------

BIST runs March C- over all eight macros in parallel: up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0). That is 10 x 128 = 1,280
accesses a macro. Each cycle reads one word on the read port and writes the
word read in the cycle before on the write port, so one element takes 129
cycles and the two ports never meet on one address. The six elements and
the last compare take 6 x 129 + 1 = 775 cycles, 0.86 us at 900 MHz. BIST
starts only when the block is idle (RSJ Interface Description, section 8).

8.3 Testbench figures
---------------------

The testbench is self-checking and selects its run with ``+test=NAME``.
The following table gives the runs that print figures for signoff.

.. table::

   ===============  ==================================  ====================================================
   Run              Figures                             Load
   ===============  ==================================  ====================================================
   ``sustained``    ``FIGURE rsp_beats_per_cycle``,     128-byte reads, one a cycle, plane round trip of 64
                    ``FIGURE issues_per_cycle``,        cycles, must reach 4, 1 and 1
                    ``FIGURE completions_per_cycle``
   ``virus``        ``FIGURE virus_start_ns``,          as sustained, with payloads whose every bit toggles
                    ``FIGURE virus_end_ns``             each cycle on every port and every macro accessed
                                                        each cycle
   ``bist``         none                                March C- on the RTL and the final netlist
   ===============  ==================================  ====================================================

The virus run keeps its reads legal. Its host addresses alternate between
a value A and its complement in bits 51:5, and the polarity is reversed
after every four reads, since round robin would otherwise send A to planes
0 and 2 and its complement to 1 and 3. Each plane model interleaves the
beats of two tags whose addresses are complements. The run fails unless
every host address bit 51:5 toggles each cycle in its window, and it
prints the same rate figures as the sustained run. The second tag of each
pair runs two cycles behind the first, so that the lanes' retires are
spread as in the sustained run. Throughout the window the AHB master
issues back-to-back transfers (a write of the read-only ID register and
reads of BEAT_LIMIT_0 and of the unmapped addresses complementary to both,
with alternating write data), so that the bridge and the register file
toggle too. Each response must be OKAY and each read must return its
register's value or zero.

9 Verification
==============

9.1 Testbench runs
------------------

The testbench is written from RSJ Interface Description independently of
the RTL, and checks every host write, completion and register read against
the Python reference model. Every run checks each beat's latency against
six cycles and prints the measured spread. The following table gives the
runs beside those of section 8.3.

.. table::

   ==================  ====================================================================
   Run                 Checks
   ==================  ====================================================================
   ``plane_loss``      one plane, all four together and repeated outages in mid-traffic,
                       a final beat in the lane at the fence, one plane in service at
                       READ_LIMIT 16, all planes at their limits, beats held across
                       outages
   ``reset``           each reset alone and both together, at the minimum length, in
                       mid-traffic, from a random start state, in each cycle of a
                       register crossing, an access in the first cycle after each reset,
                       no issue before a plane is enabled
   ``backpressure``    random and long ``hwN_ready`` low periods on every port, no beat
                       lost or written twice
   ``error_reads``     addresses at and across 2^52, lengths 0 and above 256 KB, 128
                       error reads in a row, unaligned host addresses
   ``slot_limit``      a plane round trip above the slot limit, with the rate that
                       section 1 gives
   ``directed``        descriptor and expected-write vectors from the reference model
                       in ``tests/cases/directed``
   ``registers``       every register's access, reset value and ERROR responses, BIST
                       start refused in mid-traffic
   ==================  ====================================================================

9.2 Protocol models
-------------------

The replay rules of plane loss are model-checked in Murphi, with ``make
model``, before the joiner, walker and counter file are written. The
following table gives the two models, both at 2 reads, 2 planes, 2 tags a
plane, 2 sub-requests a read and 2 beats a sub-request.

.. table::

   ==============  ===================================================  ==================================
   Model           Scope                                                Checks
   ==============  ===================================================  ==================================
   Messages        descriptors, sub-requests, beats, fences, drain,     exactly-once completion,
                   reissue, return to service, as messages in which     completion after every write, no
                   an unexpected one is an error                        stale write after a completion,
                                                                        tag and slot ownership, no
                                                                        deadlock once a plane is in service
   Pipelines       J0 to J3 and C0 to C3 cycle by cycle, with all       as above
                   their tables and only the stated stalls
   ==============  ===================================================  ==================================

Each counterexample becomes a directed case of the testbench. A model that
runs past five minutes is cut down, and this section then says what it
leaves out.

9.3 Sign-off
------------

Sign-off is the installed command ``signoff``, configured for ``rsj`` with
the specification's limits. The following table gives its groups of
checks.

.. table::

   ===========  ==========================================================================
   Group        Checks
   ===========  ==========================================================================
   project      lock, rebuilt, levels, goals (the sustained run's three rates),
                faults, record
   function     design, bench on the RTL, coverage, mutants, gatesim on both netlists
   logic        size, equiv, rtl, structure, crossings
   layout       placement, macros, grid, routing, antenna, power, ir (virus window)
   decks        drc, lvs
   timing       corners, parasitics, slack, clocks, electrical, sdc, constrained,
                exceptions, in ``func`` and ``shift`` at SS and FF
   ===========  ==========================================================================

Every landing runs ``signoff run --only lock,design,bench`` (with mutants
once the testbench first passes, and coverage from RTL freeze on),
``signoff run --early`` on the placed database, and the flow through global
placement. ``make signoff`` rebuilds from a clean checkout to GDS and runs
the whole command. The project's own scripts cover what the command does
not: a scan shift simulation through every chain, a four-state reset
simulation in Icarus in which no control output is unknown, and a check of
the placed design against the floorplan and scan targets of sections 4 and
8 (utilization, keep-outs, pin sides, macro orientation, chains, routing
layers).
