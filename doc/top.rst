Top microarchitecture
=====================

The top of Sabhal-ETE (``ete_engine``) is a strip of logic along the south edge, under the four slices. It takes lookups and deltas from the pooling unit, routes them to the slices, merges the slices' responses into ``pu_rsp``, and carries fetches, fills and write-backs across to the fabric clock. Six shared buses run east and west along the strip, and a port block (``ete_slice_port``) stands under each slice and holds every register that meets the slice's pins. This note gives the units, their registers and the rules that verification needs. The specification gives the budgets behind them, and the interface gives what is seen at the ports (Interface of the engine and the slice).

Units
-----

The pooling-unit ports are at the west end of the south edge and the fabric ports at the east end, so the lookup side of the strip sits in the west and the fabric side, with the 18 macros, in the east.

================  ========================  ===========  ================================================================================================================
unit              module                    clock        contents
================  ========================  ===========  ================================================================================================================
lookup input      ``ete_lookup_in``         clk          window of 2 lookups or packets, with the slice hash begun on the way in
router            ``ete_router``            clk          lookup and delta credits per slice, dispatch, gradient queue of 2, delta bus register
engine registers  ``ete_engine_registers``  clk          ``ENGINE_INFO``, ``FABRIC_STATUS`` and one waiting packet response
slice port (4)    ``ete_slice_port``        clk          registers at the slice pins, staged, write-back and request queues of 4, bus registers, credits to the slice
response merge    ``ete_response_merge``    clk          dispatch marks, places, response buffer of 10 rows, ``pu_rsp`` register
fetch             ``ete_fetch``             clk          arbiter of the request and write-back queues, choice, grant and bus stages, stream register, fetch context, resend
request FIFO      ``ete_request_fifo``      clk to fclk  16 flop entries of 58 bits with Gray pointers, head register on fclk
write-back        ``ete_writeback``         clk to fclk  write-back FIFO (8 macros), ``fab_req`` and ``fab_wb`` send and credits
fill              ``ete_fill``              fclk to clk  fill input register, fill credits, fill FIFO (8 macros), context prefetch, fill bus register
resets            ``ete_resets``            both         reset synchronizers and the crossing reset registers, one per unit
================  ========================  ===========  ================================================================================================================

The memories stand behind the wrappers in ``rtl/common``: 16 ``ete_sram_fifo`` (``fakeregfile_64x64``), eight for the fill FIFO and eight for the write-back FIFO, and two ``ete_sram_context`` (``fakeram_256x64``). Every row register and queue row is behind its own ``ete_clock_gate``.

Strip buses
-----------

Each bus is shared by the four ports. The input buses are broadcast, and a port takes a beat when the bus's slice field names it. The output buses pass through the ports, and each port ORs its row into the bus while it holds a grant or a hot response, so only one row's worth of wires runs along the strip. Slice 0 is at the west end. The write-back and request buses run east to the fetch. The response bus runs from both ends toward the merge, whose ``pu_rsp`` pins lie under slice 1: ports 0 and 1 pass it east, ports 3 and 2 west, and the merge takes the OR of the two halves. Each port's bus output is a kept net, so that synthesis builds each OR stage in its port. Without that, it merged the four ports' stages into one gate a bit beside the merge, the placer stood that gate with the merge, and four copies of each output bus ran along the strip (run record "Top global routing").

==========  ===========================  ====================================  =====
bus         from, to                     fields                                wires
==========  ===========================  ====================================  =====
lookup      router, ports                valid, slice 2, cfg, ID 48, tag 12    64
delta       router register, ports       valid, slice 2, ID 48, data 512       563
fill        fill register, ports, merge  valid, slice 2, context 16, data 512  531
response    ports 3 to 0, merge          valid, kind 2, tag 12, data 512       527
write-back  port registers, fetch         opcode 2, ID 48, data 512             562
request     port registers, fetch         ID 48, context 16                     64
==========  ===========================  ====================================  =====

The six buses have 2,311 wires. Beside them run one-bit notices and grants, seven per port (lookup and delta credit returns, staged, write-back and request push notices, staged grant, write-back placed), six broadcast from the fetch (grant load, grant valid, grant target 3, take), the fill announcement (3) and the cold notice and grant (2). About 25 of these cross the middle of the strip, so the middle carries about 2,336 wires against the 2,329 of the specification's estimate. A promotion fill is marked by bit 15 of its context, so the fill bus needs no kind field. The write-back and request buses carry no valid, because the fetch knows which port it granted.

Every grant, notice and credit return leaves a register, with at most a decode of a few bits, and ends in a register or a counter. The delta and fill buses run from register to register, with only the port's input-row select at their end. The write-back and request buses start at the ports' bus registers and carry only the OR stages of the ports on their way. The lookup bus, the response bus and the fill announcement carry logic along the strip (see "Timing").

Hot-hit pipeline at the top
---------------------------

Edges are counted from the edge that accepts the lookup (E0).

====  =================================================================  ==================================
edge  register loaded                                                    unit
====  =================================================================  ==================================
E0    lookup window, with the two halves of the slice hash               ``ete_lookup_in``
E1    lookup register under the slice, and the router's dispatch record  ``ete_slice_port``, ``ete_router``
E2    slice input register                                               slice
E7    slice output register                                              slice
E8    output-row register under the slice                                ``ete_slice_port``
E9    ``pu_rsp`` register                                                ``ete_response_merge``
====  =================================================================  ==================================

``pu_rsp_valid`` is first seen high at E10. The two cycles that run along the strip are E0 to E1 (selection in the window, the lookup bus, and the clock-gate enable of the port's lookup register) and E8 to E9 (hot gating in the port, the OR chain of the response bus, the merge select and the buffer bypass). The specification's table puts the strip run of the response in cycle 9 and the merge register at its end. We place the port's output-row register beside the slice pins instead, because a slice output has only 200 ps outside the slice, and the run along the strip moves to cycle 10. The count of edges is the same.

A lookup that waits in the window adds one cycle for every edge at which it is not dispatched. The interface lists the causes. The acceptance rule of the router (below) keeps that wait to at most two cycles while the lookup's slice holds a credit.

Router
------

The window has two slots. A beat stays in the slot that it is written into, and a 4 by 4 age matrix records which beat is older, so a dispatch clears one valid bit and moves nothing. A new beat takes the lowest slot that is free at the start of its cycle. At each edge the router dispatches at most one beat, the oldest that is eligible, and only while ``place_available`` is high and ``slot_skip`` is low. A beat is eligible when:

- its slice holds a lookup credit and did not take the dispatch at the edge before, for a lookup or a packet to a slice,
- no engine-register response is waiting, for a packet to the engine or to no target,
- no older packet is in the window, and for a packet, it is the oldest beat and its fence holds.

Whether a slice can take the next dispatch (a credit left, and no dispatch to it at this edge) is settled in a register at each edge, so the selection starts from registers. The router also counts the 7 edges of a waiting engine-register response itself, into a register beside the selection, so no wire from the engine registers enters it. The lookup credit counters form both possible next counts ahead of the dispatch, which only selects between them. The fence holds when every slice has returned all 4 of its delta credits, the gradient queue is empty and the delta bus register is empty. A slice returns a delta credit when the delta's lane op issues, but holds back its last one until its lane writes have landed, so all 4 credits home means that every delta sent to it is applied or placed. It is judged into a register, one cycle late, so a packet is eligible only after it has spent one edge in the window, and a delta accepted at the same edge as the packet is then inside the fence too. While a packet is anywhere in the window, ``pu_gd_ready`` stays low so that the fence can drain. A packet to a slice uses a lookup credit like a lookup, and the slice returns it in the same way.

``pu_lk_ready`` is a register. It is high in a cycle when, after the edge that starts the cycle, dispatches and the accepted beat included:

- the window holds at most one beat, and no packet,
- that beat, if it was in the window before the edge, did not see its slice take the dispatch at the edge, so it can leave at the next edge,
- every slice has granted at least one lookup credit since the core reset.

The beat accepted at the edge is not checked against the dispatch, because its slice hash settles too late on the input path. A newly accepted lookup therefore has at most one older beat ahead of it. The older beat leaves at the next edge, or at the one after when its slot is skipped or when it was accepted at the edge just before and its slice took that dispatch. The new lookup waits one more cycle when it goes to the same slice as the older beat. While its slice holds a credit it is thus dispatched at most 2 edges after the first possible one (hot latency 10 to 12). A skip needs six dispatches in a row before it, so it never meets one of the other delays in the same wait.

Lookups that rotate over the slices enter every cycle at latency 10. Lookups offered every cycle to one slice enter at the slice's rate of one every other cycle, at latencies 11 and 12 in turn. Random spread loses about one cycle for each pair of consecutive lookups to one slice. While a beat waits for a slice without credit, the window still takes a beat for another slice every other cycle, so the other slices keep working while one slice ages.

``pu_gd_ready`` is high when the gradient queue of 2 will have room, no packet is in the window, and every slice has granted a delta credit since the core reset. Both are also forced low as soon as the core reset is asserted, through a synchronizer of their own (see "Resets"). ``pu_gd_ready`` is registered from the window as it stood before the edge, so the engine can still take a delta at the edge after a packet's acceptance, and takes the next one no earlier than the second edge after the packet's dispatch.

Deltas leave the gradient queue in order, one per cycle, when the slice of the head holds a delta credit. The slice hash of a delta is taken on the way in, in three parts over 16 ID bits each, and the queue head joins the parts. The fill unit announces a promotion fill one cycle before it reaches the fill bus, and the router then holds a delta for that slice for one cycle, so that the fill takes the slice's input-row register first.

Response merge
--------------

Every response has a place reserved before it can arrive. A place is the ``pu_rsp`` register or one of the 10 buffer rows, 11 in all.

- A dispatch reserves a place at its edge. The place is freed when the response leaves on ``pu_rsp``, or 7 edges after the dispatch record if the slice sends nothing (a miss).
- ``place_available`` is high while at most 9 places are reserved. At full rate with ``pu_rsp_ready`` high, 9 reservations are outstanding, so back-to-back dispatch goes on.
- A staged or cold response is granted a slot with no dispatch, two edges ahead, while at most 10 places are reserved. The grant goes into a register in the merge and then into one beside the source (``staged_grant`` in the port, ``cold_grant`` in the fill unit), and the source drives its row in the slot. The response bus then carries the staged row, or the fill bus the cold one.
- The merge counts waiting responses from the ports' push notices and from the fill unit's cold notice, a cycle behind the queues, and grants round robin over the four ports and the fill. When a response waits and the 6 youngest dispatch marks are all set, the router skips one dispatch, so that a free slot follows. The merge settles all of that but the youngest mark in a register a cycle ahead, and the router adds the youngest mark from its own dispatch record. The place flag that the router reads is a register too.
- Hot and configuration responses, engine-register responses and granted responses use disjoint slots, so at most one row enters the merge per cycle. It goes straight to the ``pu_rsp`` register when that register is free and the buffer is empty, and into the buffer otherwise. The response bus is zero outside its slots, so the incoming row is an OR of the bus, the engine response and the cold row, and only the cold row is gated, by 8 copies of its slot flag. The row select of the ``pu_rsp`` register reads only whether the buffer holds a row, kept in 8 registered copies, so ``pu_rsp_ready`` reaches the register's clock-gate enable and the control registers, not the 526 data inputs. The buffer's read pointer is kept in 8 equal copies, each of which selects its own share of the row, so no pointer bit drives more than 66 bits. The staged queue of each port reads its head the same way, with 4 copies, and the write-back queue with 4. The place count and the place flag for the router take the grant, the dispatch, the response bus and ``pu_rsp_ready`` last, each as the select between counts formed ahead of it.

An engine-register packet is answered by ``ete_engine_registers`` in the slot where a slice would answer it, 7 edges after the router's record, from a value read when the packet left the router. The merge takes the response into registers of its own at the edge before the slot. One such response waits at a time. The packet register in the router follows the window slot that holds the packet, so its inputs do not wait for the selection. The ``FABRIC_STATUS`` events (lost writes from the write-back unit and reads sent again from the fetch) come from the fabric end of the strip, so they pass two registers in ``ete_engine_registers`` before they are added, one for the run along the strip and one beside the adders.

Slice port registers
--------------------

Every net into a slice comes from a register in its port, and every slice output goes into a register in its port. The one register with logic before it is the hot flag of the output row (two gates on ``ro_valid``, ``ro_kind`` and ``ro_meta[13:12]``), which gates the port's 527 wires onto the response bus and must therefore be a register. It is kept in 8 copies, each of which gates one share of the row, so no copy drives more than 78 wires. The output-row register feeds only the response bus and the queue-row register, so that it can stand beside the slice pins. Staged responses and write-backs reach their queues through the queue-row register, a cycle later.

================  =====  ==========================  =================================================
register          width  loaded                      note
================  =====  ==========================  =================================================
slice reset       1      every edge                  the core reset, one register per slice
lookup            62     lookup bus names the slice  valid plus cfg, ID and tag
input row         563    fill or delta bus           a promotion fill or a delta, never both at once
credit pulses     3      every edge                  staged-response, write-back and request credits
credit returns    2      every edge                  ``lk_credit`` and ``ri_credit`` toward the router
output row        571    ``ro_valid``                8 hot flags, kind, meta[47:0] and data
queue row         563    staged or write-back row    kind, meta[47:0] and data, on its way to a queue
fetch request     65     ``rq_valid``                ID and context
staged queue      4x524  staged response             tag and row
write-back queue  4x562  write or accumulate         opcode, ID and row
request queue     4x64   fetch request               context and ID
write-back bus    562    fetch take                  the granted queue head, zero otherwise
request bus       64     fetch take                  the granted queue head, zero otherwise
================  =====  ==========================  =================================================

The queues have one-hot pointers, and a queue head reads as zero unless the port holds the grant for it. The staged grant and the write-back grant are kept in 4 copies each, one for each share of the queue head that they enable. At the fetch's take the granted head leaves its queue into the port's bus register, which drives the bus until the next take. A bus register is loaded only when it changes, and at every edge of the core reset, which leaves it at zero because the grants are cleared at the first edge.

After a core reset, each port grants the slice 4 credits of each kind, one pulse per cycle, starting 8 cycles after the reset is released, so that the slice, whose reset passes its own registers, is counting by then. It returns a staged-response credit when the granted row leaves the queue, a request credit when the request leaves its queue for the bus register, and a write-back credit when the fetch places the write in the fabric request stream. The fetch's take and placed notices are registered in the port before they reach the credit counters, so these two credits leave a cycle after their event.

Fetch and fetch context
-----------------------

The fetch arbitrates round robin over the four request queues and the four write-back queues. It counts each queue from the port's push notices. An entry then passes four stages, each of which waits while the next is full:

- the choice register,
- the grant register, of which each port keeps a copy, so the grant that runs along the strip starts at a register,
- the bus stage: at the take the granted head leaves its queue for the port's bus register, and the fetch records which port and queue it came from,
- the stream register, which takes the entry from the bus when it is free.

The take happens at every edge at which the bus stage is empty or moves into the stream register. The take and the grant load are broadcast to the four ports, so the fetch forms them in two gates from copies of the four registers that decide them (bus, grant and stream stage valid, and the resend flag), which nothing else loads. The strip run of the write-back and request buses therefore starts at the port's bus register and ends at the stream register, with only the OR stages of the ports between.

The fetch chooses only while the request FIFO, the write-back FIFO and the fetch context have room for everything already chosen. The room is judged in registers a cycle early, with one place kept for the one entry that the cycle between can add, so every store fills to its last place and never overflows. The fetch context holds up to 256 reads, the write-back FIFO 64 rows and the request FIFO 16 requests, with one more in its head register on ``fclk``.

The stream register enters the fabric request stream at the next edge, unless the crossing is in reset or reads are being sent again. At that edge a read takes the next fetch context and enters the request FIFO with its context number, and a write or accumulate enters the request FIFO and the write-back FIFO together. One cycle later the slice's write-back credit is returned.

The fetch context is two ``fakeram_256x64`` macros. Entry ``n`` holds the read with context number ``n`` modulo 256.

========  ====  ======================================
macro     bits  content
========  ====  ======================================
meta      17:0  port 2, the slice's ``rq_ctx`` 16
location  47:0  row ID, read only to send a read again
========  ====  ======================================

Contexts are allocated in order by a 9-bit allocate pointer and freed in order by the fill unit's 9-bit deliver pointer, so at most 256 reads are outstanding. The count of contexts in use is the pointer difference taken at 9 bits, because the pointers wrap at 512. A write to the meta macro has priority over the fill unit's read of it. When a read of the fill unit has been refused, the fetch grants no read in the next cycle, so that the fill cannot starve.

After a fabric reset the fetch sends again every read from the deliver pointer to the allocate pointer, oldest first, with its old context number, before anything else enters the stream. Each one counts in ``FABRIC_STATUS[31:16]``.

Fill
----

On ``fclk``, each fill is taken into an input register and written into the fill FIFO. The fill credits are counted on ``fclk`` under the fabric reset only, as free rows less the credits granted and not yet used, less the rows in the FIFO and the input register. A free credit is granted at every ``fclk`` edge, so the engine grants 64 after ``frst_n`` and then one for each row that leaves or is dropped. The fabric side also counts the reads sent and not yet filled. A core reset loads that count into a drop counter, and the fills of those reads are dropped as they arrive, so that a fill never meets the context of a read sent after the reset.

On ``clk``, up to three contexts are read ahead of the rows by a prefetch pointer of their own, so a row can leave every cycle and the decision to read a context waits on no pop. A row leaves the FIFO when its context is at hand and the fill bus register will be free, and the register takes the macros' read data at the next edge. A promotion fill stays on the bus for one cycle and is taken by the port of its slice. A cold row stays until the merge grants it a slot.

Write-back and the fabric send
------------------------------

The fabric side sends the request in the request FIFO's head register when it holds a request credit and, for a write or accumulate, also a write-back credit and the row in the write-back FIFO. The command and the row leave on ``fab_req`` and ``fab_wb`` together, two cycles after the send decision, from output registers. Both credit counters are reset by the synchronized fabric reset, so the adapter grants its first credits at the fourth ``fclk`` edge after ``frst_n`` rises, as the interface states.

A write-back row is released to the core side of the FIFO only at the edge at which its command leaves on ``fab_req``. ``FABRIC_STATUS[15:0]`` adds the rows that the core side still holds when a fabric reset reaches it. Every write lost inside the engine is therefore counted. A write sent in the last few cycles before the reset is counted too, because its release has not yet passed the synchronizer, and the adapter may or may not have executed it.

Crossing FIFOs
--------------

==========  ===========  =======================  ====  ============================================
FIFO        direction    storage                  rows  pointers
==========  ===========  =======================  ====  ============================================
fill        fclk to clk  8 ``fakeregfile_64x64``  64    7-bit Gray, two-flop synchronizers
write-back  clk to fclk  8 ``fakeregfile_64x64``  64    7-bit Gray, read side released 2 cycles late
request     clk to fclk  flops, 58 bits           16    5-bit Gray, two-flop synchronizers
==========  ===========  =======================  ====  ============================================

The reader sees an entry by comparing the synchronized write pointer with its own pointer in Gray code. The writer turns the synchronized read pointer back to binary in a register of its own, so its count is a cycle older and the FIFO only looks fuller.

Only Gray pointers, reset copies and FIFO words pass between the clocks. The macros register both ports, so the macro FIFOs have no combinational path between the clocks. The request FIFO is read through a 16-to-1 mux on ``fclk`` into a head register, and only that register feeds the send decision. An entry is read only once the synchronized write pointer covers it, and it holds still until the read pointer has passed back, so the mux path is one of the FIFO words that the constraints bound to one core period. The endpoints of every path from one clock to the other are therefore the first synchronizer flops and the request FIFO's head register.

Resets
------

=========================  =====  =================================  =======================================================================================================
reset                      clock  made by                            clears
=========================  =====  =================================  =======================================================================================================
``core_rst_n``             clk    synchronizer of ``rst_n``          lookup input, router, merge, engine registers, fetch, fill core side except pointers
``fabric_rst_n``           fclk   synchronizer of ``frst_n``         fill input, fill credits and drop counters, fabric send and its credits
``core_crossing_rst_n``    clk    4 registers of either reset        core halves of the three crossing FIFOs, one register each for fetch, request FIFO, write-back and fill
``fabric_crossing_rst_n``  fclk   3 registers of either reset        fabric halves of the three crossing FIFOs, one register each for request FIFO, write-back and fill
slice reset                clk    register in each port              the slice
``core_port_rst_n``        clk    second synchronizer of ``rst_n``   nothing, it masks ``pu_lk_ready``, ``pu_gd_ready`` and ``pu_rsp_valid``
``fabric_port_rst_n``      fclk   second synchronizer of ``frst_n``  nothing, it masks ``fab_req_valid``, ``fab_wb_valid`` and ``fab_fill_credit``
=========================  =====  =================================  =======================================================================================================

Every synchronizer asserts at once and releases on the third edge of its clock. Each domain has a synchronizer of the other domain's reset for its crossing register. The handshake outputs take their mask from synchronizers of their own, because the domain's reset net reaches every register and is too slow for an output port. While ``test_mode`` is high every synchronizer holds its output inactive. The crossing halves are cleared at the second edge of their own clock after the assertion (one edge for the crossing register and one to clear). A pointer changed by the reset reaches the far second synchronizer flop at the second far edge after it changes at the earliest, and the far half is held in reset by then, so no cleared pointer is read as traffic. The slices are cleared at the fourth ``clk`` edge (port register, slice input register, slice fan-out register, clear edge). The specification's chain counts one edge for a crossing half. We count two, which the minimum length of 16 cycles covers.

What each reset does at the top:

- ``rst_n`` alone clears every lookup, response and delta in the top and the core half of each crossing. The fabric half clears its half too, so rows in the write-back FIFO are dropped whole with their commands, while a command already in the send registers still leaves with its row. Stored fill rows are dropped and their credits granted again, and fills of reads sent before the reset are dropped on arrival. The fabric credit counters and the fill credit count are kept.
- ``frst_n`` alone clears the fabric side and both halves of the crossings. Lookups and deltas in the core are kept, and an entry in the fetch's stream register waits. The fetch sends every undelivered read again, and ``FABRIC_STATUS`` counts the lost writes and the reads sent again.
- Both together clear everything.

``pu_lk_ready`` and ``pu_gd_ready`` return only once every slice has granted its credits again after a core reset, so no beat is accepted while a slice still clears its memories.

Timing
------

Most of the top is local to one end of the strip. These paths run along it in one cycle and carry logic, and they decide whether the strip holds at 680 ps:

- the lookup bus, from the window's slot registers through the selection, 62 wires to the farthest slice port and the clock-gate enable of its lookup register (cycle 2 of the hot-hit pipeline),
- the response bus, from the farthest port's output-row register and hot flag through the OR stages of the ports on its half and the merge's OR of the two halves to the merge, the buffer bypass and the ``pu_rsp`` register (cycle 10), and the cold row, from the fill bus register through the same select,
- the write-back and request buses, from a port's bus register through the OR stages of the ports east of it to the fetch's stream register,
- the fill announcement, from the fill unit's register to the router's delta dispatch and the clock-gate enable of the delta bus register.

Both hot-hit cycles have the 540 ps of a register-to-register stage. The window, router and merge therefore stand near the pooling-unit pins but no farther west than the ``pu_`` port budgets need, so that the run to slice 3 stays short. The hot-hit path keeps its 10 cycles and the spare cycles 11 and 12 are unused.

The RTL keeps the logic on these runs shallow, and keeps late inputs at the last gate:

- Wide selects are driven by copies of their select registers, each beside its own share of the row (hot flag, staged and write-back grants, queue read pointers, the merge's row and cold selects), so that no single register fans out to a whole row.
- Counters whose events arrive late (place count, lookup credits, the ports' credit counters, the fetch and merge queue counts) form every count that can follow ahead of the event, which then only selects.
- Flags that cross between units leave registers, among them the router's own copy of the engine-register slot count, the place flag, the merge's armed skip and the engine response, which the merge registers one edge ahead of its slot.
- The slice hash is split between the input cycle and the dispatch cycle, so that neither carries the whole XOR tree.

What is left after placement is mostly wire. The runs to slice 3 of the lookup bus and of the fetch broadcasts spend most of their cycle in buffered wire, and the paths from the slice's output pins into the port registers (``ro_meta[12]`` into the hot flags, ``rq_valid``) depend on the drive at the slice pins. These are for the placement of the window and router, for routing the long control nets on the upper layers, and for the buffers at the slice pins.
