..
   ==========================================================================
   interface.rst: ports, fields, registers and ordering rules of rsj
   ==========================================================================

=========================
RSJ Interface Description
=========================

1 Overview
==========

RSJ accepts RDMA read descriptors from the queue-pair scheduler, cuts each
read into sub-requests of at most 4,096 bytes, issues them on four network
planes and writes the returned data beats directly to host memory. A
completion is sent when every host write of a read has been accepted. All
data ports use a valid/ready handshake on ``core_clk``. The registers are
reached through an AHB-Lite slave on ``fabric_clk``.

A transfer takes place at a rising edge of the port's clock at which both
valid and ready are high. Once valid is asserted by a sender, it stays high
and the payload stays stable until the transfer, with one exception given in
section 6.3. Ready may rise and fall freely.

The number of parent slots is the parameter ``PARENT_SLOTS``. It sets the
number of reads that can be in flight at once.

2 Ports
=======

2.1 Port list
-------------

The following table lists every port of the top module ``rsj``. N is the
plane number, 0 to 3.

=========================  =====  ======  ===========  ==========================================
Port                       Dir    Bits    Clock        Function
=========================  =====  ======  ===========  ==========================================
``core_clk``               in     1       \-           core clock, 900 MHz
``fabric_clk``             in     1       \-           register clock, 500 MHz
``core_rst_n``             in     1       async        core reset, active low
``fabric_rst_n``           in     1       async        fabric reset, active low
``desc_valid``             in     1       core         descriptor valid
``desc_ready``             out    1       core         descriptor ready
``desc_data``              in     256     core         descriptor (section 3.1)
``cpl_valid``              out    1       core         completion valid
``cpl_ready``              in     1       core         completion ready
``cpl_data``               out    64      core         completion (section 3.5)
``plN_req_valid``          out    1       core         sub-request valid
``plN_req_ready``          in     1       core         sub-request ready
``plN_req_data``           out    96      core         sub-request (section 3.2)
``plN_rsp_valid``          in     1       core         response beat valid
``plN_rsp_ready``          out    1       core         response beat ready
``plN_rsp_hdr``            in     32      core         response header (section 3.3)
``plN_rsp_data``           in     256     core         response data, 32 bytes
``hwN_valid``              out    1       core         host write valid
``hwN_ready``              in     1       core         host write ready
``hwN_addr``               out    52      core         host byte address
``hwN_data``               out    256     core         host write data, 32 bytes
``hwN_strb``               out    32      core         byte strobes
``plane_down``             in     4       async        plane N lost when bit N rises
``ahb_hsel``               in     1       fabric       AHB-Lite select
``ahb_haddr``              in     12      fabric       byte address
``ahb_htrans``             in     2       fabric       transfer type
``ahb_hwrite``             in     1       fabric       write when high
``ahb_hsize``              in     3       fabric       transfer size
``ahb_hwdata``             in     32      fabric       write data
``ahb_hready``             in     1       fabric       bus ready
``ahb_hreadyout``          out    1       fabric       slave ready
``ahb_hrdata``             out    32      fabric       read data
``ahb_hresp``              out    1       fabric       error response
``scan_en``                in     1       \-           scan shift enable
``scan_mode``              in     1       \-           scan test mode
``scan_core_in``           in     16      core         scan inputs, core chains
``scan_core_out``          out    16      core         scan outputs, core chains
``scan_fabric_in``         in     2       fabric       scan inputs, fabric chains
``scan_fabric_out``        out    2       fabric       scan outputs, fabric chains
=========================  =====  ======  ===========  ==========================================

In functional operation ``scan_en`` and ``scan_mode`` must be held low. The
scan chains are stitched after synthesis, so in the RTL the scan outputs
are driven low and the scan inputs are not read.

2.2 Host write byte lanes
-------------------------

Byte i of ``hwN_data`` (bits 8i+7 to 8i) and strobe ``hwN_strb[i]`` belong
to host byte address ``hwN_addr + i``, at any alignment of ``hwN_addr``.
No rotation is applied, and a beat can cross a 32-byte boundary of host
memory. The host port must accept such beats. The strobes of a beat are
contiguous from bit 0.

3 Transfer formats
==================

3.1 Descriptor
--------------

A descriptor describes one RDMA read. The fields are given in the following
table.

==========  ==============  =================================================
Bits        Field           Use
==========  ==============  =================================================
63:0        host_address    first host byte to be written
95:64       length          read length in bytes, 1 to 262,144
159:96      remote_address  first remote byte to be read
176:160     queue_pair      queue-pair index, passed to every sub-request
191:177     reserved        stored, otherwise ignored
253:192     context         returned in the completion
255:254     reserved        stored, otherwise ignored
==========  ==============  =================================================

A descriptor is checked when it is accepted. Its status has two bits:

- Length error: length is 0 or greater than 262,144.
- Address error: host_address + length, or remote_address + length, is
  greater than 2^52, computed without overflow. Both addresses are 52-bit
  byte addresses, and a read may end exactly at 2^52.

A read with either error is given a parent slot like any other, issues no
sub-request and writes no host memory. Its completion is sent with the
status bits set.

3.2 Sub-request
---------------

A good read of L bytes is cut into n = ceil(L / 4096) sub-requests. Sub-request
k (k = 0 to n-1) covers the bytes from offset 4096k, and is
min(4096, L - 4096k) bytes long. Its beats are numbered from 0, and beat b
covers offsets 32b to 32b+31 of the sub-request, so the sub-request has
ceil(bytes / 32) beats. The plane request carries the fields below.

==========  ==============  =================================================
Bits        Field           Value
==========  ==============  =================================================
51:0        remote_address  remote_address + 4096k
63:52       byte_count      sub-request length in bytes, minus one
70:64       tag             tag of the plane, 0 to 127
78:71       generation      current generation of the plane
95:79       queue_pair      queue_pair of the descriptor
==========  ==============  =================================================

The sub-requests of one read are issued in order of k, and reads are issued
in the order of their descriptors. The plane is chosen per sub-request
(section 5.2), so the sub-requests of one read can go to different planes.

3.3 Response header
-------------------

Each response beat carries 32 bytes of data and the header below.

==========  =============  =================================================
Bits        Field          Value
==========  =============  =================================================
6:0         tag            tag of the sub-request
14:7        generation     generation taken from the sub-request
21:15       beat           beat index within the sub-request
26:22       bytes          valid bytes in the beat, minus one
31:27       reserved       ignored
==========  =============  =================================================

A plane returns every beat of a sub-request exactly once, in any order and
interleaved with beats of other tags. Data byte i of a beat is the remote
byte at sub-request offset 32b + i. A plane never returns a beat for a tag
that it has not been sent, nor a beat index outside the sub-request. If it
does, the host addresses written are undefined but the block keeps running.

3.4 Host write
--------------

A beat that passes the checks of section 4.1 is written on the host write
port of the plane that returned it (plane N to ``hwN``). The fields are:

- ``hwN_addr``: host_address + 4096k + 32b, bits 51:0.
- ``hwN_data``: the response data unchanged.
- ``hwN_strb``: bits 0 to bytes are set, the rest clear.

3.5 Completion
--------------

==========  =============  =================================================
Bits        Field          Value
==========  =============  =================================================
61:0        context        descriptor bits 253:192
62          length_error   length error (section 3.1)
63          address_error  address error (section 3.1)
==========  =============  =================================================

4 Response path
===============

4.1 Beat checks
---------------

A beat accepted on ``plN_rsp`` is written to the host only if all of the
following hold when it leaves the first pipeline stage. Otherwise it is
dropped without effect and counted in DROP_COUNT_N.

- Plane N is not fenced.
- The tag is outstanding on plane N.
- The header generation equals the plane's current generation.
- Bits 4:0 of the header generation equal those stored with the tag.

4.2 Latency and backpressure
----------------------------

A beat accepted on ``plN_rsp`` at rising edge t is presented on ``hwN``
from edge t+4, and no later than edge t+6 while ``hwN_ready`` stays high,
cycles in which the walker reads scoreboard N included. When a beat waits
on ``hwN`` and ``hwN_ready`` is low, the lane stalls and ``plN_rsp_ready``
falls within two cycles. Until then the lane keeps taking beats. No
accepted beat is lost or
written twice. Beats of one plane are written in the order in which they
were accepted.

``plN_rsp_ready`` is high at all other times except during a reset, while
BIST runs (section 8) and for two cycles after the lane stalls. It does not
depend on ``plN_rsp_valid`` in the same cycle.

4.3 Tag retirement and completion
---------------------------------

Every tag has a count of remaining beats, set at issue. The beat that brings
it to zero is the final beat of the tag. When the host accepts the final
beat, the tag stops being outstanding, the plane's outstanding read count
falls by one and the parent count of the read falls by one. The parent
count is set at allocation to the number of sub-requests n (1 to 64).

When the parent count of a read reaches zero, its completion is queued. A
completion is presented only at an edge after the one at which the last
host write of that read was accepted. Completions of different reads can
leave in any order. The slot of a read is freed when its completion is
accepted.

The block sustains four accepted response beats, one issued sub-request
and one completion per cycle, provided that every read lives for at most
``PARENT_SLOTS`` - 2 cycles from the acceptance of its descriptor to the
acceptance of its completion. A 128-byte read lives for the plane round
trip plus 19 cycles.

5 Issue path
============

5.1 Slot allocation
-------------------

``desc_ready`` is high when a parent slot is free and the intake's
two-entry skid has room, and low during a reset and while BIST runs. An
accepted descriptor is stored in the parent store and its slot's count is
loaded. Accepted reads wait ahead of issue in the skid, in intake stages D1
and D2 and in the splitter, which holds the read being split and two
formed sub-requests. With no sub-request issued, ``desc_ready`` therefore
falls after exactly 7 accepted descriptors of one sub-request each (4,096
bytes or less), 6 of two sub-requests and 5 of three or more.

5.2 Plane choice and limits
---------------------------

A plane is eligible for a sub-request of B beats when all of the following
hold:

- its enable bit in CONTROL is set and it is not fenced,
- its outstanding read count is less than its READ_LIMIT,
- its outstanding beat count plus B is at most its BEAT_LIMIT,
- it has a free tag (neither outstanding nor pending reissue),
- its request register has a free entry.

Among the eligible planes the next one after the last chosen plane, in
round-robin order, is taken. After a core reset the last chosen plane
counts as plane 3, so plane 0 is chosen first. The tag taken is the lowest
free tag of the plane. The outstanding beat count of a plane rises by B at
issue and falls by one for each of its beats that passes the checks of
section 4.1. At most one sub-request is issued per cycle over all planes.
If no plane is eligible, issue waits.

A sub-request waits in the plane's request register until the plane
accepts it. The register holds two entries.

5.3 Shared resources
--------------------

Several requests can meet on one resource. The outcome is given in the
following table.

==================================  ===============================================================
Requests that meet                  Outcome
==================================  ===============================================================
Final beats of one slot on several  All decrements of the cycle are merged, and the count falls by
host ports in one cycle             the number of final beats accepted
Beats of one tag                    Any order; each is written at its own address
Splitter and walker on the issue    The walker goes first
slot
Walker and completion on the        Never meet: the walker reads words 0 to 2 and the completion
parent store                        word 3, each on its own macros
Walker and lane N on the read port  The walker goes first; lane N stalls for that cycle
of scoreboard N
Read and write of one macro         Never issued in one cycle on one address; the block delays the
address in one cycle                read or does not use its data
Descriptor and completion on one    A slot is free only after its completion was accepted
slot
BIST start and traffic              Refused unless the block is idle. A descriptor accepted at either
                                    of the last two edges before ``desc_ready`` falls waits until BIST
                                    ends (section 8)
A fence of plane N and a CONTROL    The fence wins if the write reaches the core in the cycle of the
write that sets bit N               fence or the next. A later write is an early enable (section 6.4)
A ``plane_down`` fence and a        One fence and one drain, so the generation rises by one at most
register fence of one plane in one
cycle
==================================  ===============================================================

6 Plane loss and reissue
========================

6.1 Fence
---------

Plane N is fenced by a rising edge of ``plane_down[N]`` (after
synchronization), or by a register write that clears enable bit N while
the plane is in service. A write that clears several enable bits fences those planes
at the same edge. At the fence:

- the plane's enable bit is cleared,
- the plane receives no new sub-request,
- the plane's request register is emptied (section 6.3),
- every beat that arrives on ``plN_rsp`` from then on is accepted and
  dropped.

The fence takes effect within six rising edges of ``core_clk`` after
``plane_down[N]`` rises, and beats accepted in that window can be written
or dropped. Further rising edges of ``plane_down[N]`` while the plane is
fenced are ignored.

6.2 Drain and reissue
---------------------

The block then waits until no sub-request to plane N is in flight inside
the block and the lane's pipeline past its first stage is empty. Beats
already past the first stage are written normally, and tags whose final
beat is written in this time retire normally. Only then, in one cycle, the
tags still outstanding on plane N become pending reissue, stop being
outstanding, and the plane's outstanding read and beat counts are set to
zero. If any tag becomes pending, the plane's generation rises by one in
the same cycle, or is spent if it is 255 (section 6.5). A pending tag is not free for a new
sub-request until the walker has taken it.

The walker takes pending tags one at a time, visiting the planes in
round-robin order. For each it reads the tag's host address and slot, reads
the owning read from the parent store, rebuilds the sub-request (same
offset, length, remote address and queue pair) and offers it for issue like
the splitter. The copy can go to any eligible plane (section 5.2), with that
plane's current generation. The tag's own plane counts as having that tag
free, and a copy issued on its own plane can take the same tag number. The
old tag is freed in the cycle in which the copy is issued. If no plane can
take the copy, the copy is dropped, the tag stays pending, and the walker
goes on with the next plane. The parent count is not changed by a
reissue.
A reissued sub-request returns every beat again, so host bytes already
written by the lost copy can be written a second time with the same data.

6.3 Request withdrawal
----------------------

At a fence, a sub-request held in ``plN_req`` is withdrawn: ``plN_req_valid``
falls without a transfer. This is the only case in which a valid falls
without a transfer. The withdrawn sub-request is reissued by the walker.

6.4 Return to service
---------------------

A fenced plane returns to service in the first cycle in which its drain is
complete, ``plane_down[N]`` is low, its enable bit is set and its
generation is not spent (section 6.5). Software may
set the enable bit before the other conditions hold. The walker's progress
does not delay the return. A plane that returned can receive reissued
sub-requests.

6.5 Generations
---------------

Each plane has an 8-bit generation, reset to 0. It rises by one at the end
of a drain in which tags become pending, and at no other time. A drain with
no tag outstanding keeps the generation, since no copy was lost. The
generation never wraps, so every sub-request that was lost on a plane in
service carries a generation below the current one, and its beats are
dropped (section 4.1) however many fences have passed since.

A drain in which tags become pending while the generation is 255 spends the
generation. The plane then stays fenced until a core reset, so the beats of
its lost sub-requests, which carry 255, are dropped as those of a fenced
plane. Its pending tags are reissued on the other planes. A spent plane
reads as fenced in STATUS, 255 in GENERATION_N and its enable bit as last
written, and no register shows the spent state itself. Pending tags stay
pending while no plane is in service, so a block whose planes are all spent
is not idle and refuses BIST until a core reset.

7 Registers
===========

7.1 Access
----------

Registers are 32 bits wide at word addresses. An AHB-Lite transfer is
taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. The
slave inserts wait states while the access crosses into the core domain.
A transfer ends with an ERROR response (two cycles, ``ahb_hresp`` high)
when ``ahb_hsize`` is not 2 (word), when ``ahb_haddr[1:0]`` is not 0, or
when the core domain is in reset. Unmapped addresses read as 0, ignore
writes and respond OKAY. Registers not named writable ignore writes. Bits
not named in section 7.2 read as 0. A transfer that ends with ERROR has no
effect.

7.2 Register map
----------------

The following table gives every register. Reset values are those after a
core reset.

========  ==================  ======  ==========  ===========================================================
Offset    Name                Access  Reset       Fields
========  ==================  ======  ==========  ===========================================================
0x000     ID                  RO      0x52534A01  block identifier
0x004     CONTROL             RW      0x0         [3:0] plane enable; bit N cleared by hardware at a fence
0x008     STATUS              RO      \-          [3:0] fenced, [7:4] plane_down synchronized, [11:8] reissue
                                                  pending, [12] walker busy, [13] idle
0x00C     BIST                RW      0x0         write: [0] start. read: [0] busy, [1] done, [2] fail,
                                                  [3] refused, [15:8] failing macros
0x010+4N  READ_LIMIT_N        RW      0x20        [7:0] outstanding sub-requests allowed, 0 to 128
0x020+4N  BEAT_LIMIT_N        RW      0x1000      [14:0] outstanding beats allowed
0x030+4N  GENERATION_N        RO      0x0         [7:0] current generation
0x040+4N  OUTSTANDING_N       RO      0x0         [7:0] outstanding reads, [30:16] outstanding beats
0x050     DESC_COUNT          RW0C    0x0         descriptors accepted
0x054     CPL_COUNT           RW0C    0x0         completions accepted
0x058     ERROR_COUNT         RW0C    0x0         completions with a status bit set
0x05C     REISSUE_COUNT       RW0C    0x0         sub-requests reissued by the walker
0x060+4N  WRITE_COUNT_N       RW0C    0x0         beats accepted on ``hwN``
0x070+4N  DROP_COUNT_N        RW0C    0x0         beats dropped on plane N (section 4.1)
========  ==================  ======  ==========  ===========================================================

RW0C counters are 32 bits, wrap at 2^32, and are cleared by a write of any
value. Failing-macro bits 0 to 3 are the scoreboards of planes 0 to 3, bits
4 to 7 the parent-store macros 0 to 3. The walker busy bit is set while
the walker is handling a pending tag. It reads 0 between tags and while
every plane is fenced, with reissue pending set. The idle bit is set when
no slot is allocated, no tag is outstanding or pending, the walker is idle
and every pipeline is empty.

7.3 Register updates against traffic
------------------------------------

A limit written while sub-requests are outstanding applies to issue
decisions from the second cycle after the write reaches the core, and does
not recall anything already issued. A counter
event in the same cycle as a clearing write is lost. A write that sets an
enable bit of a plane in service has no effect. A write that sets the
enable bit of a fenced plane is an early enable (section 6.4), so a
read-modify-write of CONTROL can set the bit of a plane fenced between the
read and the write.

8 BIST
======

Writing BIST with bit 0 set starts a March C- test of all eight macros,
but only when the idle bit is set. Otherwise the start is refused: the
refused bit is set and nothing else changes. While BIST runs, busy is set,
``desc_ready`` and every ``plN_rsp_ready`` are low, and no sub-request or
completion is sent. At the end, busy clears, done is set, and fail and the
failing-macro bits give the result. Done, fail, refused and the failing
macros hold until the next accepted start. The macro contents after BIST
are undefined, which is harmless because the block is idle. A descriptor
accepted at either of the last two edges before ``desc_ready`` falls for
BIST waits in the intake until BIST ends.

9 Resets
========

9.1 Core reset
--------------

``core_rst_n`` is synchronized into ``core_clk`` on both edges by a
two-stage synchronizer and then registered once more in each unit, so the
core logic enters reset at the third rising edge of ``core_clk`` after
``core_rst_n`` falls and leaves it at the third rising edge after it rises.
Setup time at the first stage can add one cycle to either figure. Every valid and ready output of a core port
is low from the clock edge at which the core logic enters reset until the
first edge after it leaves reset, and changes only at a clock edge.
Transfers at edges before the logic enters reset are taken as normal but may
be lost by the reset.

A core reset frees every slot and tag, clears every pending completion and
reissue, sets every register to its reset value and every generation to 0.
Planes leave reset fenced, disabled and drained, with nothing
outstanding, so a plane enters service when software sets its enable bit
and no sub-request is issued before that. Software must enable a plane only after all sub-requests
issued to it before the reset have been answered or discarded by the plane.

An AHB-Lite access that starts while the core is in reset, or that the
core domain has not answered when it enters reset, ends with an ERROR
response. An access that the core answered before it entered reset ends
normally. An access whose address phase is taken at the first or second
rising edge of ``fabric_clk`` after the core logic leaves reset (the third
if setup is missed) also ends with ERROR.

9.2 Fabric reset
----------------

``fabric_rst_n`` is synchronized into ``fabric_clk`` in the same way.
During a fabric reset ``ahb_hreadyout`` is high, ``ahb_hresp`` low and
``ahb_hrdata`` 0. A fabric reset leaves the address, write bit and write
data of an access in flight unchanged, so the core domain takes the access
whole or drops it. An access whose request reaches the core domain before
the reset does is carried out, and one whose request arrives with or after
the reset is lost. No other register is written in either case, and the
lost access has no effect. The data path is not affected.

9.3 Minimum length
------------------

Each reset must be held low for at least 20 ns with both clocks running,
which is 18 cycles of ``core_clk`` and 10 of ``fabric_clk``. This covers
the two-stage synchronizer of the reset in its own domain and in the other
domain, the handshake of the register crossing, and the pipeline clear.
At power-up both resets must be low together for at least 20 ns, because
the request registers of the register crossing take their reset values only
while both domains are in reset. ``fabric_clk`` may stop while no register
access is in flight, since the data path does not use it.

10 Plane status
===============

``plane_down`` is asynchronous and is synchronized by two stages of
``core_clk``. A pulse shorter than two ``core_clk`` periods may be missed.
``plane_down[N]`` must stay high while plane N cannot answer.
