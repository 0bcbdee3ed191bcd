Slice microarchitecture
=======================

A slice (``ete_slice``) answers the lookups of its quarter of the row space, adds deltas into its rows, and swaps cold rows into its hot store while the traffic goes on. It has one fixed-latency lookup pipeline, which never stalls, and a tracker beside it that does everything that may wait: misses, deltas, promotions and the write queue of the slot map. The ports and the timing seen at them are in the interface (section "Slice ports"). This note gives the units behind them, their pipelines and tables, and the choices that the specification leaves to the RTL.

Units
-----

================  ===============================================================================
module            function
================  ===============================================================================
``ete_slice``     input and output registers, lookup pipeline, credits, clear and ageing control
``ete_hash``      H3 set hash and the four sketch indices, each from its own copy of the ID register
``ete_sketch``    eight sketch macros, read-modify-write with forwarding, clear and halving sweeps
``ete_slotmap``   four slot-map macros, port arbitration, ID compare, write queue, reservations, sweeps
``ete_hotstore``  eight hot-store macros in two banks, hot reads first, one held lane write
``ete_lanes``     ``LANES`` BF16 adders, operand reads, forwarding, copies between hot store and staging
``ete_bf16_add``  one lane adder, four register stages
``ete_staging``   eight staging rows, each behind a clock gate, one lane port and one output port
``ete_tracker``   transit table, wait table, delta window, resolve pipeline, lane schedule, fetches
``ete_rowout``    output row register and its arbitration, staged-response and write-back credits
``ete_config``    ``SLICE_CFG`` and ``SLICE_STATS``
================  ===============================================================================

Every input port is registered once at the pin. The lookup ID is registered three times: one copy feeds the set hash into the slot-map address, one the sketch hash, and one everything else. The reset from the top is registered at the pin and once more for its fan-out, so the slice leaves reset two edges after its pin. Every output leaves from a register.

Lookup pipeline
---------------

Stage n registers load n edges after the input register takes the lookup. A packet (``lk_cfg``) passes the same stages without touching the memories.

=====  ==========================================================  ====================
stage  work in the cycle before the stage's edge                    path class
=====  ==========================================================  ====================
0      input register                                              port to register
1      set and sketch hashes, slot-map and sketch read addresses,  register to macro
       transit-table compare of ID and set
2      slot-map data, 41-bit ID compare of four ways, sketch       macro to register
       forwarding and increment
3      hit decision, hot-store address into the bank, sketch       register to macro
       write, estimate register, credit of a hit or packet
4      hot-store data register, count update or miss into the      macro to register
       tracker, packet read and write
5      output row register                                         register to register
=====  ==========================================================  ====================

A hit is a slot-map match in a way that no arriving transit entry has reserved, or a transit entry of the row in state installed or retire (the row is in the hot store and its slot-map write has not landed yet). The reserved-way mask and that override are computed from the stage-1 compare and the entry states at stage 2, and registered for stage 3. A hot hit or a packet leaves the output register at stage 5, exactly 5 edges after the input register. Hot responses have the output register to themselves in their cycle, and the top never sends lookups at two consecutive edges, so they never collide.

At stage 4 a hit queues a count update that writes the lookup's estimate into its slot-map entry. A miss goes into the wait table of the tracker with its estimate. A lookup found through the installed override queues no count update.

Sketch
~~~~~~

The sketch reads the four counters at stage 1 and writes the incremented values at stage 3. A lookup two cycles behind reads at the edge where the one ahead writes, which the regfile model returns as unknown, so stage 2 takes the counter from the write stage and from the stage behind it when the index matches. A counter updated in one cycle is therefore seen by an update in the next. The estimate is the minimum of the four new values, registered at stage 3.

Tracker
-------

The tracker holds three tables:

- the transit table of 8 entries, one per staging row, with ID, set, way, state, a stale flag, a second-fill flag, the count of writes not yet placed, and the count to install,
- the wait table of 4 lookups, one per lookup credit,
- the delta window of 4 deltas, one per delta credit, with their data and arrival order.

Resolve pipeline
~~~~~~~~~~~~~~~~

Every miss and every delta is decided by a resolve: a fresh slot-map read in a free cycle followed by a decision against the transit table as it stands in the decision cycle. A miss reads again, although stage 1 read the slot map, because the tracker may take many cycles to reach it and the set may have changed meanwhile.

=====  =================================================================================
stage  work
=====  =================================================================================
A      request register granted, slot-map address into the macros
B      slot-map data, ID compare of four ways
C      victim select: the lowest invalid way, else the lowest way of least count (six compares
       side by side)
D      promotion compare (estimate above the victim's count), transit-table compare
E      decision
=====  =================================================================================

The transit compare at stage D misses an entry allocated by the decision in E just before, and an entry may change state between D and E. A decision after an allocation, or on an entry whose state changed at the last edge, is taken again with a new read. Both compares are registered on both sides, so revision B can put its margin adder in front of the promotion compare.

Lookup decisions, with the row's transit entry if there is one:

===============================================  =====================================================
row found                                        decision
===============================================  =====================================================
leaving, copied (write, sent)                    staged response from staging
arriving with a clean row (arrived, installing,  staged response from staging
installed, retire)
leaving, not copied; arriving, no row yet;       park on the entry
cold entry; abandoned
no entry, not hot                                promotion fetch if allowed, else cold read, else again
===============================================  =====================================================

A promotion is allowed when ``PROMOTE_EN`` was set as the lookup passed stage 4 (so packets act in lookup order), the lookup is not a replay, no arriving entry holds the set, the estimate beats the victim's count, a fetch credit is held, two places of the write queue are free (one stays for a lookup credit leaving in the same cycle), and two free entries remain (one when the victim way is invalid). It takes the arriving entry and, for a valid victim, the leaving entry, reserves a write-queue place, sends the fetch with ``rq_ctx`` = {1, 12'b0, entry}, and parks the lookup on the arriving entry. A cold read sends ``rq_ctx`` = {4'b0, tag}, and the lookup leaves the slice. A lookup that cannot go is read again later.

Delta decisions are taken strictly in arrival order: a delta decides only when no older delta is still unresolved or being read.

===============================================  =====================================================
row found                                        decision
===============================================  =====================================================
hot, or arriving entry installed or retire       lane op on the hot-store row
leaving, copied, write not sent                  lane op on the staging row
leaving, write sent                              accumulate, then lane op on the staging row
arriving, fetch out or refetch waiting           accumulate, entry marked stale
cold entry, abandoned                            accumulate
no entry, not hot                                new cold entry, accumulate
leaving not copied, arriving with its row        again
===============================================  =====================================================

Lane-op decisions are also taken again while a copy waits for the lanes.

Transit entry states
~~~~~~~~~~~~~~~~~~~~

===========  ==========  ================================================================
state        kind        leaves when
===========  ==========  ================================================================
fill         arriving    the fill arrives: clean to arrived, first stale to refetch,
                         second stale to abandon
refetch      arriving    every accumulate is placed and a fetch credit is held
arrived      arriving    the lanes are free and the victim is copied out: copy-in issues
installing   arriving    the copy-in reaches the hot store
installed    arriving    its slot-map install enters the write queue
retire       arriving    the install is written; the entry is free
abandon      arriving    its invalidation enters the write queue
dropped      arriving    the invalidation is written; cold while accumulates are unplaced
copy         leaving     the lanes are free: the victim row is copied to staging
copying      leaving     the copy lands in staging
write        leaving     the write leaves on the output row bus
sent         leaving     every write of the entry is placed and nothing refers to the row
cold         cold        every accumulate of the entry is placed
===========  ==========  ================================================================

A clean fill is written into staging and answers every lookup parked on the entry. The install copies the staging row into the hot store only after the victim's copy-out has read the victim row, as the protocol model requires. Until the install has reached the hot store, lookups of the arriving row are answered from staging and deltas to it wait. The slot-map install then writes valid, the 41 stored ID bits and the entry's count to install. A leaving entry stays until its write and every accumulate behind it are placed, no staged response still has to read its row and no lane op still writes it. Lookups parked on an entry that is freed are read again as replays, which never start a promotion.

Write-back and placement
~~~~~~~~~~~~~~~~~~~~~~~~

The top returns a write-back credit when a write enters the fabric request stream. The first 4 credit pulses after reset are the grant, and every later pulse places the oldest write sent. A queue of 4 places records the entry of each write sent and whether it carries a delta's credit. A placement lowers its entry's count of writes, and for a pure accumulate returns the delta credit.

Delta credits
~~~~~~~~~~~~~

A delta credit is owed back to the top as soon as the delta frees its window slot: when its lane op issues, or when a pure accumulate is placed. A delta that is both sent as an accumulate and added into staging frees its slot, and owes its credit, when its lane op issues. The slice sends one owed credit per cycle on ``ri_credit``, but it sends the last credit that it holds (one owed, and no delta in the window) only while no lane write of a delta is pending, in the lanes or held in the hot store's retry register. The router's fence counts all 4 credits home, so it still sees every delta applied or placed, although at 8 lanes a credit returns 10 cycles before its lane write. An assertion in ``ete_slice`` counts the credits outside the slice at its pins and fails if all 4 are out while a lane write is pending.

One credit goes round this loop at 8 lanes, counted in cycles from the cycle in which its lane op issues (the workload run's burst into slice 0):

=====  =====================================================================
cycle  step
=====  =====================================================================
0      lane op issues, and its window slot is free at the end of the cycle
1      owed credit counted
2      ``ri_credit`` register
3      credit register in the slice port
4      router's credit count and free flag, the gradient queue pops the next delta
5      delta bus register
6      input-row register in the slice port
7      slice input register
8      window slot, oldest unresolved delta picked
9      resolve request granted (stage A)
10-13  resolve stages B to E, decision in cycle 13
14     window slot in state lane op, next op chosen
15     lane op register, the op may issue
=====  =====================================================================

Four credits therefore carry up to 4 deltas in 15 cycles, against the lanes' one op every 4 cycles, so the lanes bound the rate at 0.25 rows per cycle with one cycle to spare in each round.

Lanes
-----

A lane op is issued with its location, reads its row in the issue cycle from the hot store (or the next cycle from staging), loads the row and the delta at the read stage, and passes 32/``LANES`` beats through the adders. Each adder has four register stages: operands, order and exponent differences, alignment with guard, round and sticky bits, and the add with a leading-zero count. The result is normalized and rounded into the result register, and written back in the op's last cycle.

==========================  ===============================
figure                      value
==========================  ===============================
beats per row               32/``LANES``
issue to write              6 + 32/``LANES`` cycles
ops of one row, forwarded   at least 4 cycles apart
other ops                   at least 32/``LANES`` cycles apart
==========================  ===============================

The next op is chosen a cycle ahead into a register, in arrival order, and issues when the lanes are ready, its bank has a free read and its write does not land in the same bank as the write of the op before.

Forwarding
~~~~~~~~~~

Beat b of an op enters the adders 2 + b cycles after its issue, and its sum is registered into the result row 6 + b cycles after the issue. A delta op whose row (hot-store location or staging entry) is the destination of an earlier delta op can take that row beat by beat from the adders or the result row, instead of reading it. The youngest such op decides, by its age in cycles at the issue of the delta op, and the first row of the table that applies gives the operand:

========================  ===============================================  ========================
age of the youngest op    condition                                        row operand
========================  ===============================================  ========================
1 to 3                                                                     the op waits
4                                                                          adder outputs (``sums``)
5 to 6 + 32/``LANES``     every later op is at most 4 cycles old           result row
5 to 6 + 32/``LANES``     a later op is 5 cycles old or more               the op waits
7 + 32/``LANES`` or more  it is the last op, and no copy issued since      result row
7 + 32/``LANES`` or more  its write is held in the hot store's retry       the op waits
                          register
7 + 32/``LANES`` or more  otherwise                                        hot store or staging
no earlier op                                                              hot store or staging
========================  ===============================================  ========================

The adder outputs carry beat b of the op 4 cycles older in the cycle when beat b of the delta op enters the adders. From 5 cycles after the issue of an op, the result row holds its beat b when the delta op reads it, unless the same beat of a later op has landed over it. A later op that is at most 4 cycles old lands its beat b only after that read. A copy writes the whole result row in its read stage, but copies issue only while no delta op is in flight, so no op in flight is older than a copy. An op that waits for a write reads the row in the cycle after the write.

At 8 lanes a delta op can therefore issue 4 cycles after the op before it, whichever earlier op has its row:

- the op before it passes its sums on,
- the op before that still has its beats in the result row,
- an older op has written the row by then (12 cycles against 10).

Deltas to one row, and to two rows in turn, thus reach one row every 4 cycles. Each delta is still added into the row alone, in acceptance order, and rounded once.

The bypass from the adder outputs closes a loop of four registers per lane (operands, order, stage 1 and stage 2), with the normalize and round step and the operand select in one cycle.

Copies between the hot store and staging issue only when the lanes are idle and no delta op is pending, which keeps every lane write to a victim way ahead of the copy-out.

Hot-store banks
~~~~~~~~~~~~~~~

The bank is the low set bit. A hot read has its bank to itself. A lane write that meets a hot read in its bank is held for one cycle and written in the next, which is free because hot reads are never in consecutive cycles and lane writes to one bank are never in consecutive cycles.

Slot-map port and write queue
-----------------------------

The slot-map port is used, in priority order, by the clear and ageing sweeps, by the lookup at stage 1, and in the free cycles by the write queue and the tracker's reads, which alternate when both wait.

The write queue is a ring of 12 entries. Count updates of hits merge into a waiting count update of the same way. The tracker's installs and invalidations enter behind them and are written in order. A place is reserved for every lookup credit from the moment it leaves until its lookup passes stage 4, and for every arriving entry from its promotion until its install or invalidation enters the queue, so the queue never overflows. A lookup credit leaves only against a free place.

An install or invalidation is written only when no lookup or delta could still decide on slot-map data read before it, and no staged response still reads its staging row. The tracker holds the head of the queue while a lookup of the same set is in stages 2 to 4, in the wait table unresolved or being read, or a delta of the same set is being read or waits for its grant. The hold is registered, so an install that has just reached the head waits one cycle. Delta reads of the held set are not started meanwhile.

Credits, clear and ageing
-------------------------

After reset the slice clears its sketch (128 words per macro) and slot map (128 sets) in parallel, about 130 cycles, and then grants 4 lookup and 4 delta credits, one per cycle. A hit or packet returns its lookup credit from the cycle of its hit decision (stage 3), since it will never need a wait-table slot, and a miss returns it when it leaves the wait table. A credit leaves only against a free write-queue place, which it reserves. The credit then reaches the router 5 edges after the slice took the lookup, so 4 credits carry one lookup every other cycle.

The slice counts the lookups it takes whether ``AGE_EN`` is set or not, and the count restarts at reset and at each ageing. With ``AGE_EN`` set, it returns lookup credits only while the lookups taken and the credits out stay below ``2^AGE_SHIFT``. The last lookup before the ageing point therefore finds no lookup behind it. The ageing starts when the count is reached, no credit is out, the pipeline is empty and no lookup in the wait table is unresolved or being read. A miss before the ageing point is thus decided on its own estimate and the counts before the halving, as a hit is, and a miss that waits for a fetch credit delays the ageing and the credits with it. The sketch then halves its 128 words per macro while the slot map first drains its write queue and then halves its 128 sets, reading two sets and writing them back in four cycles, about 260 cycles in all. One edge after the start the tracker halves the count to install of every transit entry, and no install enters the write queue until the slot map has aged. Credits resume after both sweeps.

What the specification leaves to the RTL
----------------------------------------

- The busy bit of the slot-map entry is never set. A promotion in flight is found in the transit table, which every lookup and delta checks anyway, and the reserved way is masked there.
- Misses and deltas read the slot map again before their decision, and deltas decide in arrival order.
- A set with an arriving entry takes no new promotion until that entry's slot-map write lands, so a lookup to such a set is answered by a cold read.
- Rows of cold deltas whose accumulates are not yet placed hold a transit entry, so a read of such a row waits for the placement. These cold entries share the 8 entries with promotions.
- The count of a new slot-map entry is the promoting lookup's estimate, halved if the slice ages between the promotion and the install, and a hit writes its own estimate.
- A delta credit returns when the delta leaves the window, and the last one that the slice holds waits for the lane writes, as the router's fence needs.
- ``AGE_SHIFT`` is held within 4 to 24 when written, so it reads back as it acts.
- Changing ``AGE_SHIFT`` below the count already taken, while credits are out, ages after those lookups rather than at the first one.

Known limits
------------

- The delta credit loop of 15 cycles leaves one cycle in 16 to spare at 8 lanes. A delta whose slot-map read waits two cycles or more for the port, or that is decided again, costs lane cycles when the window holds nothing else.
- Only the oldest undecided delta may decide, and a delta that must wait is read again, so deltas that meet busy rows slow the others.
- A miss of a set that waits in the wait table holds an install in that set at the head of the write queue, and every update behind it waits too. Hits of the set hold it for one cycle at most: the hold is registered, and the install is written in the next free port cycle (seen with a probe in a copy of the tracker, for the directed run's install held by a miss).
