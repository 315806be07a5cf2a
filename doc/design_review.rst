..
   ==========================================================================
   design_review.rst: faults found in the plan and their fixes
   ==========================================================================

=================
RSJ Design Review
=================

The table below holds every fault found when the RSJ design plan was
reviewed before design work, each shown by a concrete failing case, with
its severity, its fix and the test or run that covers it. Rows R1 to R13
come from the first review and rows S1 to S6 from a second review of the
revised plan. Rows S7 and S8 were found later by the protocol models and the
testbench, and rows D1 and D2 by the first implementation runs. Rows L1
and L2 were found in the laid-out design, and row L3 in the review of
their fixes. The specification adopts every fix. Later work that changes
the architecture gets the same review, and its faults are added here.

.. table::

   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | ID  | Case                                   | Severity | Fix                                      | Covered by                   | Status         |
   +=====+========================================+==========+==========================================+==============================+================+
   | R1  | With a plane round trip of 100 cycles  | medium   | The specification states the lifetime    | sustained run figures at the | slots run      |
   |     | a 128-byte read lives for 119 cycles   |          | condition: at most PARENT_SLOTS - 2      | chosen PARENT_SLOTS,         | passes         |
   |     | and its slot takes the next descriptor |          | cycles from descriptor to completion,    | slot_limit run at a longer   |                |
   |     | 2 cycles later, so 96 slots carry only |          | and a 128-byte read lives for the plane  | round trip                   |                |
   |     | 0.79 reads and 3.2 beats a cycle.      |          | round trip plus 19 cycles. The testbench |                              |                |
   |     |                                        |          | plane model answers in 64 cycles and     |                              |                |
   |     |                                        |          | PARENT_SLOTS is at least 85 (RSJ Design  |                              |                |
   |     |                                        |          | Plan, section 1).                        |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R2  | Toggling every host address bit set    | medium   | Bits 51:5 alternate between complements  | virus run, which prints the  | virus run      |
   |     | bits 63:52 in every other descriptor,  |          | inside legal reads, and each plane model | sustained run's rate figures | passes         |
   |     | so half the reads ended with an        |          | interleaves the beats of two tags with   | and checks the address       |                |
   |     | address error and issued nothing (0.5  |          | complementary addresses (RSJ Design      | toggles                      |                |
   |     | issues and 2 beats a cycle). The beats |          | Plan, section 8.3).                      |                              |                |
   |     | of one 128-byte read also left bits    |          |                                          |                              |                |
   |     | 51:7 static.                           |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R3  | An input skid and four registers       | medium   | A beat is presented 4 cycles after its   | assertion on every beat's    | every run      |
   |     | follow the port handshake, so a beat   |          | handshake, and no later than 6 while the | presentation in every run,   | passes         |
   |     | is presented on its host port in cycle |          | host is ready, cycles in which the       | paused while the walker may  |                |
   |     | 4, while the plan stated cycle 3.      |          | walker reads the lane's scoreboard       | read the scoreboard, with    |                |
   |     |                                        |          | included (RSJ Interface Description,     | the spread printed           |                |
   |     |                                        |          | section 4.2).                            |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R4  | With all four planes down together the | high     | A plane returns once its lane has        | Murphi message model,        | run and model  |
   |     | walker waited for an eligible plane,   |          | drained, plane_down is low and its       | plane_loss run with all four | pass           |
   |     | and each plane waited for its own walk |          | enable is set, before its walk ends. The | planes down and back in      |                |
   |     | to end before returning, so the block  |          | walker can reissue onto a returned       | mid-traffic                  |                |
   |     | hung.                                  |          | plane, and while it waits it leaves the  |                              |                |
   |     |                                        |          | issue slot and the parent store port to  |                              |                |
   |     |                                        |          | the others (RSJ Interface Description,   |                              |                |
   |     |                                        |          | section 6.4).                            |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R5  | BIST started under traffic rewrote     | high     | BIST starts only when the block is idle. | registers run, which starts  | bist run       |
   |     | every macro word, so late beats were   |          | Any other start is refused and flagged,  | BIST in mid-traffic and      | passes         |
   |     | written to host address 0 and          |          | and desc_ready and every plN_rsp_ready   | checks the refusal and the   |                |
   |     | decremented slot 0.                    |          | are low while it runs (RSJ Interface     | traffic                      |                |
   |     |                                        |          | Description, section 8).                 |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R6  | A read that started below 2^52 and     | high     | The intake checks the last byte's        | error_reads run at and       | errors run     |
   |     | ended above it passed the              |          | address, and an error read gets a slot   | across 2^52, at length 0 and | passes         |
   |     | start-address check and wrote its tail |          | that is already done, with its status    | above 256 KB, with 128 error |                |
   |     | at host address 0 with a good          |          | bits set and no sub-request (RSJ         | reads in a row               |                |
   |     | completion. An error also had no path  |          | Interface Description, section 3.1).     |                              |                |
   |     | to the completion unit.                |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R7  | A 4-bit generation that advanced on    | medium   | The generation is 8 bits in request,     | plane_loss run with repeated | planeloss      |
   |     | every plane_down edge came round again |          | header and register and advances once an | outages and beats held       | passes         |
   |     | in about 5 us on a flapping plane, so  |          | outage. The scoreboard keeps bits 4:0    | across them                  |                |
   |     | a delayed beat matched a reused tag.   |          | for a second check (RSJ Interface        |                              |                |
   |     |                                        |          | Description, section 4.1 and 6.5).       |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R8  | A valid or ready port register with a  | medium   | The logic enters reset at a stated edge, | reset run, asserting each    | resets run     |
   |     | synchronous reset kept its value until |          | and valid and ready are low from that    | reset alone at every phase   | passes         |
   |     | the next edge after the reset was      |          | edge on. Transfers before it are taken   | of a transfer                |                |
   |     | asserted, and the neighbour saw a      |          | as normal (RSJ Interface Description,    |                              |                |
   |     | handshake at that edge.                |          | section 9.1). The first fix, forcing the |                              |                |
   |     |                                        |          | outputs low asynchronously, was replaced |                              |                |
   |     |                                        |          | by that of S6.                           |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R9  | At 2.8 W/mm² the kit's measured case   | high     | The grid takes the stricter reading (a   | estimated-load IR run on the | R02: 1.71%     |
   |     | with each rail's bumps 50 um apart     |          | 50 um checkerboard), at least 40% metal  | floorplan grid before the    |                |
   |     | scales to 2.3% against the 2.4% limit, |          | a rail on M8 and M9, a source point at   | first placement, signoff's   |                |
   |     | and the bump pitch could be read two   |          | each strap crossing under a 16 um pad,   | ir check on every full run   |                |
   |     | ways.                                  |          | and a design target of 1.8% with 0.6     |                              |                |
   |     |                                        |          | points of margin (RSJ Design Plan,       |                              |                |
   |     |                                        |          | section 7).                              |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R10 | With a registered ready and J0 to J2   | high     | J0 to J2 stall together on a registered  | backpressure run with random | backpressure   |
   |     | running on, four beats were in flight  |          | skid-occupied flag, which also holds the | and long hwN_ready low       | passes         |
   |     | when hwN_ready fell, one more than the |          | scoreboard output and the count update   | periods, checking no beat    |                |
   |     | host write skid could hold.            |          | (RSJ Interface Description, section      | lost or written twice        |                |
   |     |                                        |          | 4.2).                                    |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R11 | Sized on the pre-scan netlist, a core  | high     | 54% is signoff's figure on the final     | the project's utilization    | R03: 49.1%     |
   |     | at 54% would read 57 to 70% on the     |          | layout, and the outline is fixed at RTL  | check on every placed and    |                |
   |     | final layout.                          |          | freeze from the growth measured in the   | routed database              |                |
   |     |                                        |          | first full pass, first estimate 228 x    |                              |                |
   |     |                                        |          | 114 um (RSJ Design Plan, section 4.1).   |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R12 | Two back-to-back pairs of parent store | medium   | Two face-to-face pairs share one channel | floorplan check script,      | R03: floorplan |
   |     | macros with 10 um channels needed a    |          | that opens toward the logic, in a column | placed density map           | check passes   |
   |     | column 63 um wide, against 44 um.      |          | of about 48 um at under 65% local        |                              |                |
   |     |                                        |          | density (RSJ Design Plan, section 4.2).  |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | R13 | 96 slots instead of 128 save about     | medium   | The floor of 85 slots comes first, and   | trial synthesis record with  | R01 recorded   |
   |     | 1,500 cells but lower the round trip   |          | the size rule applies above it (RSJ      | the cell counts at both ends |                |
   |     | that still carries one read a cycle    |          | Design Plan, section 1).                 | of the range                 |                |
   |     | from 107 to 75 cycles.                 |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | S1  | A tag whose final beat is still in the | high     | The lane drains first and only then are  | plane_loss run with a final  | run and model  |
   |     | lane when its plane is fenced is       |          | the outstanding bits copied. The plane   | beat in the lane at the      | pass           |
   |     | copied into the pending bits, then     |          | returns to service only after the copy   | fence, Murphi message model  |                |
   |     | written and completed, and then        |          | (RSJ Interface Description, section      |                              |                |
   |     | reissued, so its slot is decremented   |          | 6.2).                                    |                              |                |
   |     | twice.                                 |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | S2  | When the only planes in service are    | high     | At the copy the plane's outstanding read | plane_loss run with a single | run and model  |
   |     | full of their own pending tags the     |          | and beat counts are set to zero, and the | plane at READ_LIMIT 16 and   | pass           |
   |     | walker deadlocks, because pending tags |          | walker frees the old tag before it asks  | with all four at their       |                |
   |     | still count against the plane limits.  |          | for a plane (RSJ Interface Description,  | limits, Murphi models        |                |
   |     |                                        |          | section 6.2).                            |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | S3  | After a core reset, late responses to  | high     | Planes leave reset fenced and disabled,  | reset run (no issue before   | resets run     |
   |     | requests issued before it match new    |          | and software must not enable a plane     | enable), the interface rule  | passes         |
   |     | tags of the same generation.           |          | until its requests from before the reset |                              |                |
   |     |                                        |          | are answered or discarded (RSJ Interface |                              |                |
   |     |                                        |          | Description, section 9.1).               |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | S4  | The byte lanes of a host write at an   | medium   | Byte i and strobe i belong to hw_addr +  | unaligned reads of the       | errors,        |
   |     | unaligned address were undefined.      |          | i at any alignment, and the host must    | error_reads run, directed    | directed pass  |
   |     |                                        |          | accept beats that cross a 32-byte        | vectors                      |                |
   |     |                                        |          | boundary (RSJ Interface Description,     |                              |                |
   |     |                                        |          | section 2.2).                            |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | S5  | The virus load left host address bits  | medium   | The polarity is reversed after every     | toggle check of the virus    | virus run      |
   |     | 51:7 static, because round robin sent  |          | four reads, and the virus run fails      | run                          | passes         |
   |     | A to planes 0 and 2 and its complement |          | unless host address bits 51:5 toggle     |                              |                |
   |     | to planes 1 and 3.                     |          | every cycle (RSJ Design Plan, section    |                              |                |
   |     |                                        |          | 8.3).                                    |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | S6  | An asynchronous assertion of a reset   | medium   | Both edges of each reset are             | reset run, timing of the     | resets run     |
   |     | changes valid and ready inside the     |          | synchronized, and the outputs are gated  | reset paths in sign-off      | passes         |
   |     | sampling window of the neighbouring    |          | by the registered reset (RSJ Design      |                              |                |
   |     | blocks.                                |          | Plan, section 5.3).                      |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | S7  | With the drain and count fixes in, the | high     | The tag stays pending until its copy is  | Murphi message model,        | model passes;  |
   |     | walker freed a pending tag of a plane  |          | issued and may be reused on its own      | planeloss run                | directed case  |
   |     | that was still down and then waited    |          | plane, a copy that no plane can take is  |                              | added          |
   |     | for a plane to take its copy, while    |          | dropped, and the walker visits the       |                              |                |
   |     | the only plane in service had no free  |          | planes in round robin (RSJ Interface     |                              |                |
   |     | tag because all its tags were pending, |          | Description, section 6.2).               |                              |                |
   |     | which only the walker frees (Murphi    |          |                                          |                              |                |
   |     | message model).                        |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | S8  | The virus rule asked for host address  | low      | The virus run requires bits 51:7 and at  | virus run toggle figure      | virus run      |
   |     | bits 51:5 to toggle every cycle, but   |          | least one of bits 6:5 to toggle on every | (0.9894 of bit-cycles)       | passes         |
   |     | the four beats of one 128-byte read    |          | port in every cycle of its window.       |                              |                |
   |     | differ in bits 6:5, so no beat order   |          |                                          |                              |                |
   |     | toggles both of them every cycle.      |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | D1  | The plan asks for M8 and M9 straps of  | medium   | 2.0 um straps at a 6.0 um pitch (33% per | estimated-load IR run R02    | estimate met;  |
   |     | at least 40% metal per rail, which the |          | rail), with M6 straps at twice the stock | (1.71% against 2.4%), sign-  | sign-off open  |
   |     | kit's maximum M8 width of 2.0 um and   |          | density to recover the margin.           | off ir on every full run     |                |
   |     | its long-strap spacing of 1.0 um do    |          |                                          |                              |                |
   |     | not allow.                             |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | D2  | The first synthesis gave about twice   | high     | The core was sized from the measured     | trial synthesis R01,         | R03: 49.1%     |
   |     | the planned cells (92,623 at 128 slots |          | area to 257.04 x 128.52 um, and          | placement R03                | placed         |
   |     | against 48,000) and 18,731 flops       |          | PARENT_SLOTS is 96, the nearer value to  |                              |                |
   |     | against 13,400, so the plan's 228 x    |          | the cell estimate. No function was cut.  |                              |                |
   |     | 114 um core would be far above 54%     |          |                                          |                              |                |
   |     | utilization.                           |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | L1  | After 256 fences of one plane (a pair  | high     | The generation rises only at a drain in  | planeloss run: a beat held   | planeloss run  |
   |     | of CONTROL writes each, or a flapping  |          | which tags become pending, and never     | across 256 fences, a plane   | passes; fails  |
   |     | plane_down) the 8-bit generation came  |          | wraps. A plane whose generation 255 is   | lost 256 times with a tag    | on the         |
   |     | round again, so a beat held back since |          | spent stays fenced until a core reset    | outstanding, and the         | previous RTL   |
   |     | the first fence passed every check of  |          | (RSJ Interface Description, section      | generation rule judged at    |                |
   |     | section 4.1, was written at another    |          | 6.5).                                    | every fence                  |                |
   |     | read's host address and retired that   |          |                                          |                              |                |
   |     | read's tag a beat early.               |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | L2  | A fabric reset cleared the held        | high     | A fabric reset alone leaves the toggle   | bridge fabric-reset check    | check passes;  |
   |     | request word one fabric edge after the |          | and the held word unchanged. They are    | (make check-bridge-reset):   | fails on the   |
   |     | request toggle, while the core half    |          | cleared only while the fabric half sees  | nine delay sets at 12 core   | previous RTL   |
   |     | could still sample it. With path       |          | both domains in reset (RSJ Interface     | clock phases, resets around  |                |
   |     | delays inside the 1,111 ps bound, a    |          | Description, section 9.2, and RSJ Design | the request edge and while   |                |
   |     | write of 0x7ABC to BEAT_LIMIT_1 became |          | Plan, section 5.3).                      | idle                         |                |
   |     | a write to CONTROL.                    |          |                                          |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
   | L3  | With the fix of L2, the request        | low      | At power-up both resets must be low      | the own four-state           | rule only      |
   |     | registers of the crossing stay unknown |          | together for at least 20 ns (RSJ         | simulation, which releases   |                |
   |     | in a four-state simulation when the    |          | Interface Description, section 9.3). In  | both resets together         |                |
   |     | two resets do not overlap at power-up, |          | silicon any power-up value is consistent |                              |                |
   |     | and register accesses then hang.       |          | after a core reset.                      |                              |                |
   +-----+----------------------------------------+----------+------------------------------------------+------------------------------+----------------+
