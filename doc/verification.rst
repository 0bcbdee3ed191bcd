Verification of the engine
==========================

The engine is verified at its own ports by one self-checking testbench, written from the interface (Interface of the engine and the slice) and the specification (Sabhal-ETE specification). The testbench drives the pooling-unit ports and plays the fabric adapter, and a transaction-level reference model predicts every response and every fabric command. It holds the engine once, with the RTL's own parameter values, and looks at nothing inside it. Each run is a test sequence chosen by ``+test=`` and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. ``make sim`` runs every run in Verilator, first on the build's ``LANES`` and then on a second build at ``LANES`` = 32 (``make sim-lanes32-NAME`` for one run). ``LANES`` is a constant of ``ete_pkg`` that no port or parameter of the engine carries, so the second build compiles a copy of the package with ``DEFAULT_LANES`` at 32, and the testbench reads ``LANES`` from ``ENGINE_INFO``. The same runs go through the four-state simulator with ``make sim-`` followed by that simulator's name, which tools/ gives.

Testbench
---------

The testbench has four parts:

- The pooling-unit agent drives lookups, configuration packets and deltas from queues, with optional idle cycles, and holds ``pu_rsp_ready`` high, low or random. It checks that a response stays stable while it waits for ready, that no beat is taken while ``rst_n`` is low, and that no control output is unknown once the first reset has acted.
- The fabric adapter grants request and write-data credits from a number of slots (16 and 8 by default), starting at the fourth ``fclk`` edge after ``frst_n`` rises as the interface allows, executes requests in the order sent against a row memory, and returns one fill per read in read order after a random latency. A write replaces the row and an accumulate adds the 32 deltas by the BF16 rules. Like the real adapter it is reset by ``frst_n``, and it then drops its reads and its credits. Tests can hold back fills, request credits and write-data credits, and can stop granting request credits and then grant single ones.
- The reference model adds BF16 values bit for bit, keeps every slice's sketch (four rows of 1,024 saturating counters, with ageing at the same point of each slice's lookup stream), a slot map of four ways per set with counts, and the value of every row after each of its deltas.
- The scoreboard matches each accepted beat with its response by tag, and each fabric command with the deltas and rows that the model expects.

A row that the fabric has never written starts as a value derived from its ID, with normal BF16 elements, in both the adapter and the model.

Row values are checked against the ordering rules of the interface (section "Ordering of lookups and deltas"). A lookup's row must equal the row after some prefix of its deltas, at least every delta accepted before the last configuration packet that came before the lookup, and at most every delta accepted before the response. A write to the fabric must carry such a prefix no shorter than the fabric already holds, and an accumulate must carry the next delta of its row that the fabric has not seen. A core reset starts a new epoch in which each row takes the fabric's copy when it is next used. A row check waits until every queued delta has been taken before its fence, because a delta taken at the fence's own edge counts after it.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - check
   * - every accepted beat
     - exactly one response with its tag, never a response for a tag that is not outstanding (lookups lost to a core reset retire their tags)
   * - lookup response
     - kind 0 to 2, row value within the ordering window above
   * - hot response
     - never fewer than 10 cycles from acceptance to ``pu_rsp_valid``; when no response waited at acceptance and ``pu_rsp_ready`` stayed high, exactly 10 while lookups rotate over the slices and all hit, at most 11 for consecutive lookups to one slice, and at most the 12-cycle target in the O4 and O5 cases (elsewhere a lookup may wait for dispatch, which the interface allows)
   * - configuration response
     - kind 3, register value after the packet, bits above 31 zero; ``SLICE_CFG`` writes keep only defined fields with ``AGE_SHIFT`` read back within 4 to 24, ``ENGINE_INFO`` is 0x4554_04nn with ``LANES`` from 8 to 32, reads of a missing register or target give zero
   * - ``SLICE_CFG`` of revision A
     - in the directed run, each slice reads 0x0012_0003 after reset, a write of 0xfff3_ffff answers and reads back 0x0013_0003 and a write of 0x000a_0050 answers and reads back 0x000a_0000, so ``MARGIN`` reads zero and ignores writes; the expected ``MARGIN`` after reset and whether a write takes stand in tb/ete_revision_pkg.sv, which revision B changes
   * - promotion
     - a row answered hot since the last core reset had an earlier lookup answered from staging; in directed cases, a new row is promoted by the first lookup whose estimate is above the victim's count (one lookup of slack for a queued count update), the model's lowest-count row is the one evicted, no promotion with ``PROMOTE_EN`` clear, ``SLICE_STATS`` counts installs and abandoned promotions, including an install that follows a clear of the register while its fill was held; a lookup of an arriving row is answered staged or hot; in the directed run, a stale first fill into transit entry 5 is fetched again and installed, and in each slice two rounds of four promotions with victims, each round taking all eight transit entries, answer every new row from staging
   * - install and write queue
     - in the directed run, an install is not held by misses of other sets: while four misses of a slice wait for a fetch credit in all four wait slots, 16 deltas to a hot row of the new row's set are all taken within 400 cycles
   * - install held by its set
     - in the directed run, an install of slice 2 waits at the head of the write queue behind a miss of its set that waits for a fetch credit, and hot rows of other sets are looked up in turn on the slice's other 3 lookup credits, first 6 rows and then 7; the lookup rate with 7 rows must be within 1% of the rate with 6, because the install and 7 waiting count updates take 8 of the 12 places and 3 credits need at most 4
   * - response merge
     - in the directed run, four staged responses of one slice pushed while the response buffer is full are each answered once ``pu_rsp_ready`` rises, for every slice, and 48 hot lookups over the slices after them are taken one per cycle with exactly 10 cycles each; then slices 1 and 3 each keep 4 staged responses waiting at the merge with more lookups decided behind them, while hot lookups of slices 0 and 2 run at the full rate, and every lookup of their victims is answered staged
   * - requests held
     - in the directed run, with an adapter that grants two request slots after ``frst_n`` and returns none, the accumulates that the next ``frst_n`` finds in the engine (``FABRIC_STATUS[15:0]``) number at least the 15 places of the request FIFO that the fetch uses and its head register, and at most its 16 places and the head register (Top microarchitecture, sections "Fetch and fetch context" and "Crossing FIFOs")
   * - install and copy-out
     - in the directed run, the new row of a promotion in transit entry 0 arrives while its victim in entry 4 still waits for its copy-out, held by a delta to a sent victim whose accumulate has no write-back credit, and the lanes become free in a cycle with a hot read in the victim's bank (one of two phases); the victim's write to the fabric must carry the victim's row
   * - sketch
     - for each of the 40 index bits, a row that shares three counters with another and differs in that bit of the fourth index stays cold in a full set after the other has been looked up past the victim's count
   * - accumulate rates
     - in the workload run, a burst into one slice reaches ``LANES``/32 rows per cycle, deltas beside hot hits in one slice reach the same (0.75 above 24 lanes), and one delta per cycle over four slices reaches 4 x ``LANES``/32 rows per cycle up to one per cycle, each within 1% for the edges of the window
   * - accumulate rates with repeated rows
     - in the workload run, deltas offered at every edge for 4,300 cycles and counted over the last 4,000, each rate within 1%: to one row of slice 0, ``LANES``/32 rows per cycle up to 0.5 (the row's bank gives one access per cycle); to two rows of slice 0 in turn, one in each bank, ``LANES``/32; in turn over the four slices, each delta to one of four hot rows of its slice at random, 4 x ``LANES``/32 up to one per cycle. At 8 lanes that is 250, 250 and 1,000 rows per 1,000 cycles
   * - lane hazards
     - deltas to a staged victim whose write waits for a write-back place, in turn with deltas to a hot row of its slice: the victim's staged response and its write-back hold every delta
   * - ageing
     - a slice with ``AGE_SHIFT`` 4 withholds its credits after every 16th lookup that it takes, seen at the port as a pause of more than 150 cycles in acceptance within the 8 lookups that follow each 16th (4 can hold the slice's credits and 4 wait in the router)
   * - promotion at the ageing point
     - in the ageing run, after both resets, with ``SLICE_CFG`` of slice 2 at 0x0004_0003 and ageing off in the other slices: rows A to E of one set, each lookup waited for and followed by 60 cycles; A, B and C five times each, answered staged and then hot; D, a new row, promoted by the 16th lookup and answered staged, after which the slice ages; E, a new row, 300 cycles after D's response. Because the ageing halves A, B and C to 2 and D to 0, E must be answered staged and D written on ``fab_req`` within 2,000 cycles. The case runs once with D's fill at the adapter's latency and once with it held for 400 cycles after its read, past the ageing
   * - fabric request
     - taken only against a request credit, opcode 0 to 2, reserved bits zero, context zero on writes, at most 256 reads outstanding
   * - write and accumulate
     - ``fab_wb_valid`` in the same ``fclk`` cycle as the command and never without one, taken only against a write-data credit, row ID and value as above
   * - fill credits
     - never more than 64 held by the adapter, exactly 64 whenever the engine is idle, and all 64 within 70 ``fclk`` cycles after ``frst_n`` rises on an idle engine
   * - resets
     - ``pu_lk_ready``, ``pu_gd_ready`` and ``pu_rsp_valid`` low at every edge while ``rst_n`` is low, both ready outputs still low at the first 128 edges after ``rst_n`` rises (the slices clear 128 words of each memory, one a cycle) and high again within 300 cycles; ``fab_req_valid``, ``fab_wb_valid`` and ``fab_fill_credit`` low at every edge while ``frst_n`` is low; with ``test_mode`` high, ``rst_n`` changes no register value and no hot row
   * - unknown values
     - no control output unknown after the first reset, and no unknown bit in a response, request or write row while its valid is high
   * - ``FABRIC_STATUS``
     - after ``frst_n`` with reads out, at least as many reads sent again as the adapter dropped and at most 64 more, and zero again 40 cycles after a clear with no fabric reset; after ``frst_n`` with accumulates out, and after ``frst_n`` in each cycle of an accumulate crossing, the count of lost writes is at least the number that the fabric did not execute and at most two more, and no more rows differ than writes are counted lost
   * - reference model
     - at the start of every run, BF16 sums against 12,000 vectors computed with exact rational arithmetic (tests/cases), and the recovery of ``ID[6:0]`` from the set index and the stored bits over 256 random IDs

A row whose write or accumulate may have been lost to a fabric reset is marked suspect. A suspect row that differs is counted and then left unchecked, because the interface allows that loss.

Runs
----

Each run has a watchdog of simulated time (200 us, 400 us for saturation). Times are wall-clock seconds in Verilator on the build machine under the load of other jobs (load average about 12), and cycles count ``clk`` edges. The workload, ageing, promotion and saturation runs were measured with this revision's testbench on the RTL of commit 9929aca (22:35), the directed run with the testbench of commit 2e0b5de on the RTL of commit 0369958, and the others on the RTL of 16:40.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - plusargs
     - what it covers
     - cycles
     - time (s)
   * - ``+test=workload``
     - 64 rows made hot, then lookups every cycle spread over the four slices with a delta beside each one and responses always ready; a delta burst into one slice over alternating banks; deltas to one row, to two rows of one slice in turn, and over the four slices to four rows each at random; mixed traffic in one slice (one row looked up at the slice's highest rate, deltas over both banks); the seven accumulate rates against ``LANES``; final row check
     - 27,844
     - 0.6
   * - ``+test=mixed +seed=1``, ``2`` and ``3``
     - random lookups over six rows per set competing for four ways, cold rows, deltas to hot, cold, leaving and arriving rows with special BF16 values, random configuration reads and writes, back-pressure windows on ``pu_rsp_ready`` (at least 70%, 40% and 20% ready), request credits, write-data credits and fills; final row check
     - 4,350 to 4,477
     - 0.2
   * - ``+test=resets +seed=3``
     - ``rst_n`` alone, ``frst_n`` alone and both in mid-traffic with back-pressure, with beats waiting for the first cycle after the reset; ``rst_n`` while fills cross, then 96 cold reads at full fill rate; ``frst_n`` with cold reads, promotions and accumulates out, and with an adapter of two slots; fill credits after ``frst_n``; ``rst_n`` with ``test_mode`` high; both resets at the minimum length; ``rst_n`` while slice 0 halves its counts (``AGE_SHIFT`` 4), after which every row is cold
     - 11,014
     - 0.5
   * - ``+test=reset_sweep +seed=4``
     - reference crossings of a fill and an accumulate, then ``rst_n`` alone and ``frst_n`` alone at the minimum length starting in each ``clk`` cycle of each crossing, and with a read out at the adapter whose fill follows the reset by 0 to 7 ``fclk`` cycles; ``FABRIC_STATUS`` after each ``frst_n``
     - 36,182
     - 2.1
   * - ``+test=reset_random +seed=5 +verilator+rand+reset+2 +verilator+seed+5``
     - the design's registers and memories start at random values (the four-state simulator starts them random through its own option); eight rounds of traffic with back-pressure, each ending in a random reset at the minimum length: either one alone, or both asserted and released in random order with up to 12 cycles between them
     - 7,545
     - 0.5
   * - ``+test=review +seed=6``
     - one case per review finding (next section), register fields, BF16 rules in the lanes with the row read after every delta (cancellation, zero and subnormal inputs, rounding, overflow, underflow, infinities and NaN), a packet's order against the lookups beside it, 120 cold deltas against the 64 rows of the write-back FIFO, 300 cold misses with fills held against the 256 reads of the fetch context, ``SLICE_STATS`` cleared while a promotion waits for its fill, the 40 sketch index pairs
     - 37,137
     - 1.7
   * - ``+test=ageing +seed=7``
     - ageing pauses, promotions following the traffic across ageing points, the promotion threshold on halved counts, one row looked up at its slice's highest rate for 10,000 cycles with promotions pending, back-to-back lookups and deltas over four sets of one slice; estimates halved at an ageing point, with a new row's estimate well above its victim's count afterwards; a promotion at the ageing point, after both resets, with the fill at once and with the fill held
     - 39,033
     - 0.8
   * - ``+test=promotion +seed=8``
     - one stale fill (fetched again and installed), two stale fills (promotion abandoned, waiting lookup answered by a fresh fetch), a second lookup of an arriving row, and the cases that the Protocol models note (section "Findings") asks of ``+test=promotion``, next section; a victim's write taken between four accumulates of its slice while the request stream is full, in slices 3 and 2; four promotions at once so that the transit table fills, once with fills held and once with the request stream full; a new row of a set whose promotion is in flight, which must stay cold, also with that promotion's new row in transit entry 6 and entries 0 to 5 free again; a staged victim and a hot row of its slice taking deltas in turn at the lanes' rate while the victim's write waits for a write-back place
     - 81,302
     - 3.3
   * - ``+test=saturation +seed=9``
     - five rows of one set whose sketch counters are all shared with two of them; 65,535 lookups of each of the two saturate every counter, after which a saturated newcomer never displaces a saturated resident; five rows of a second set on the same counters, whose residents are hit just below saturation, so that their saturated newcomer must displace one
     - 264,307
     - 12.0
   * - ``+test=directed +seed=10``
     - ``SLICE_CFG`` of revision A in every slice; an install beside misses of other sets of its slice that wait for a fetch credit while the fabric returns no request slot; a stale fill into transit entry 5, with entries 0 to 4 held by two cold deltas and three promotions while the request stream is full; two rounds of four promotions with victims in each slice, each taking all eight transit entries; four staged responses of each slice pushed behind a full response buffer, then 48 hot lookups over the slices taken one per cycle; accumulates held at the request FIFO with two request slots, lost to ``frst_n`` and counted; staged responses of slices 1 and 3 held at the merge's count of 4 beside hot lookups at the full rate; an install of transit entry 0 behind its victim in entry 4, in two phases of hot reads in the victim's bank; after a core reset, an install held by a miss of its set with the count updates of 6 and then 7 hot rows waiting behind it, twice, with 0 and 6 count updates before; deltas in turn to a staged victim of slice 2 and to the hot row in way 0 of its set, 60 cycles apart; after a core reset, a stale fill into transit entry 3 of slice 2 that arrives while the slice holds no fetch credit
     - 66,409
     - 1.9

All eleven runs took 20 to 25 s together in Verilator (``make sim``) on the RTL of 16:40, within the 40 s budget, and the four-state simulator gave the same verdicts (``make sim-`` with its name, 13 to 16 s). With this revision on the RTL of commit 9929aca, the bench check of the sign-off command timed them at 14.9 s together, the saturation run 8.2 s of it, and 30.8 s under a heavier load. The directed run was added later. On the RTL of commit 3634675 with the testbench of commit 576f667 the twelve runs took 20.3 s together in Verilator (load average about 15), the directed run 1.5 s of it, and the bench check of ``make ete_slice-mutants`` passed in 52 s with its build. The four-state simulator passed the same twelve runs (``make sim-`` with its name, 14.4 s), at 8 lanes only. The testbench of commit 05df0c7 adds three cases to the directed run (requests held at the request FIFO, staged responses behind the merge's grants, the install behind its victim), which take it from 44,241 to 56,080 cycles and from 1.5 s to 1.9 s. With it the twelve runs took 21.1 s together at 8 lanes (load average about 22), and the directed run passed in the four-state simulator too. The testbench of commit 389615e adds the install held by its set, which takes the directed run from 56,080 to 61,906 cycles. With it the twelve runs took 28.7 s together at 8 lanes and the directed run 3.8 s of it (load average about 16), and the directed run passed in the four-state simulator (``make sim-`` with its name followed by ``-directed``). This revision's testbench adds the phases with repeated rows to the workload run and the promotions at the ageing point to the ageing run, which take them to 27,844 and 39,033 cycles. On the RTL of commit b56077c the bench check of ``make ete_engine-bench`` timed the twelve runs at 10.5 s together (load average about 14), the workload 0.6 s and the ageing run 0.8 s of it. The testbench of commit 2e0b5de adds the hot row after a staged row and the fetch sent again after a wait for a fetch credit to the directed run, which take it from 61,906 to 66,409 cycles. On the RTL of commit 0369958 the twelve runs then took 17.2 s together at 8 lanes in Verilator (load average about 8), the directed run 1.9 s and the saturation run 8.1 s of it, and the directed run passed in the four-state simulator in 2.1 s.

Results
-------

On the RTL of commit 0369958 with this testbench, in Verilator (``make sim``):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - run
     - result
     - note
   * - mixed (3 seeds), resets, reset_sweep, reset_random, review, promotion, saturation, ageing, directed, at 8 and at 32 lanes
     - pass
     - consecutive lookups to one slice take 10, then 11 and 12 in turn, within the interface's bound of 12; the promotion run holds the protocol model cases, the review run the BF16 cases in the lanes; the ageing run holds both promotions at the ageing point
   * - workload at 8 lanes
     - pass
     - every rate at its target, the three with repeated rows included (next section)
   * - workload at 32 lanes
     - fail
     - the burst, the deltas beside hot hits and the repeated-row rates of one slice below target (next section and "Misses and open items")

On the RTL of commit b56077c, before the lanes forwarded from any op in flight and before the ageing waited for undecided misses, the three phases with repeated rows gave 200, 181 and 831 at 8 lanes, and in both promotions at the ageing point E was answered cold (kind 2) and D was not written back. Revision B's testbench (``make revb-sim``) passes all twelve runs on the RTL of commit 0369958 with revision B's patch. With the testbench of commit 2e0b5de both give the same results, the directed run with its two new cases included.

On the RTL of 16:40 (commit 1394db4 with the top's uncommitted timing changes), the first eleven runs of the testbench of that time passed at 8 lanes in Verilator and in the four-state simulator.

Besides the listed runs, mixed and reset_random passed 48 further seeds each (10 to 57) on an earlier RTL of the same day, before the lookup window was narrowed; they were not run again.

Design review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - finding
     - case
     - run
   * - O1
     - the victim's write waits for ``fab_wb_credit`` at the head of the request stream; three deltas to the leaving row, then a lookup of it that follows the write into the stream; the row must hold every delta
     - review
   * - O2
     - five full sets and four empty ones in slice 2, with fills and write-data credits held until every staging entry is busy and promotions wait; every new row must be promoted afterwards
     - review
   * - O3, B2
     - burst and mixed accumulate rates (figures below), at the build's ``LANES`` only
     - workload
   * - O4
     - 600 hot lookups over all slices while write-backs wait for ``fab_wb_credit``, each with its exact latency
     - review
   * - O5
     - exact hot latency in every run; slice 0 ageing every 16 lookups while hot lookups rotate over all slices
     - every run, review
   * - L1
     - a delta to the victim from two cycles before to two cycles after the lookup that decides the eviction
     - review
   * - L2
     - fills held in the fill FIFO behind ``pu_rsp_ready``, 24 cold deltas to slice 0 with request and write-data credits held, then released
     - review
   * - L2b
     - ``rst_n`` alone in each cycle of an accumulate crossing, every later command checked against the memory model
     - reset_sweep
   * - L3, S5
     - ``frst_n`` alone with cold reads and promotions out, every tag answered, ``FABRIC_STATUS`` read
     - resets
   * - L4
     - four residents and a newcomer of one set, every sketch counter saturated with ageing off; the newcomer stays cold and the residents stay hot
     - saturation
   * - B3
     - one row looked up at the slice's highest rate for 10,000 cycles with promotions pending in the same slice, ``SLICE_STATS`` counting every install
     - ageing
   * - B4
     - ``ID[6:0]`` recovered from the set and stored bits over random IDs; every write and accumulate row ID checked in every run
     - every run
   * - S1
     - ageing pauses and promotions across ageing points
     - ageing
   * - S3
     - one slice at its highest lookup rate with deltas and promotions pending
     - ageing
   * - S4
     - ``rst_n`` alone while fills cross and with reads out, then cold reads beyond the 64 fill credits, fill credits counted when idle
     - resets, reset_sweep

Protocol model cases
--------------------

The Protocol models note (section "Findings") turns each counterexample into a case of ``+test=promotion``. The testbench drives them from the ports, so the timing inside the slice is reached by sweeping the stimulus over the cycles around the event:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - case in the promotion run
   * - M1
     - a delta to the victim and a stream of hot lookups to the other rows of its set (its bank) around the promoting lookup, fills at one ``fclk`` cycle; the victim's write and the rows are checked
   * - M2
     - as M1 with fills held and two deltas to the new row, each while one of its fills is on the way; one abandoned promotion in ``SLICE_STATS``, the waiting lookup answered cold
   * - P1, P3
     - a delta to a newly promoted row 0 to 24 cycles after its fill is released, which covers the fill's arrival and the start of the install; then a second lookup of the row at the same offsets, which meets the fill at the edge of its decision
   * - P2
     - lookups of a promoted row interleaved with lookups of six other hot rows of its slice and deltas to them; after the first hot answer every later lookup of the row must be hot
   * - P4
     - a delta to the new row from 6 cycles before to 2 after the lookup that promotes it
   * - P5, P6, P7
     - a delta to the victim from 6 cycles before to 12 after the promoting lookup, once with six deltas to the other rows of the set ahead of it (busy lanes) and once alone; the victim already holds one delta that the fabric lacks, so an accumulate sent while it is copied out carries the wrong delta
   * - P8, P9
     - request credits held with 40 cold misses of other slices, so that the victim's write waits for a place in the stream; deltas to the victim and lookups of it every two cycles across the release, four phases
   * - P10
     - the promotion decided among lookups of six other rows of the slice, with ``PROMOTE_EN`` cleared right behind it; lookups of the victim accepted after the new row is answered from staging must miss, and every delta to the victim must reach its row

The note asks for each case at 8 and 32 lanes. ``make sim`` runs the promotion run on both builds, and it passes on both (RTL of commit 3634675).

Figures
-------

The 8-lane figures come from ``make sim-workload`` and the 32-lane ones from ``make sim-lanes32-workload``, both on the RTL of commit 0369958 with this testbench. ``ENGINE_INFO`` reads ``LANES`` = 8 and 32. The accumulate rates fail the workload run when they fall more than 1% below their target. The rates with repeated rows are counted over 4,000 cycles after a warm-up of 300, the others over 600 cycles after 100. The crossing figures are from the reset_sweep run on the RTL of 16:40.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 26 18

   * - figure
     - 8 lanes
     - 32 lanes
     - target
     - run
   * - ``hot_hits_per_kcycle`` (lookups spread over the slices)
     - 1000
     - 1000
     - 1000
     - workload
   * - ``hot_hit_latency_max`` (same window)
     - 10
     - 10
     - at most 12 at 32 lanes
     - workload
   * - ``accumulate_burst_per_kcycle`` (one slice, alternating banks)
     - 250
     - 266
     - 250 at 8 lanes, 1000 at 32
     - workload
   * - ``accumulate_mixed_per_kcycle`` (one slice, hot hits at its highest rate)
     - 250
     - 233
     - 250 at 8 lanes, 750 at 32
     - workload
   * - ``slice_lookups_per_kcycle`` (same window)
     - 500
     - 500
     - 500
     - workload
   * - ``accumulate_one_row_per_kcycle`` (one row of one slice)
     - 250
     - 250
     - ``LANES`` x 1000 / 32 up to 500: 250 at 8 lanes, 500 at 32
     - workload
   * - ``accumulate_two_rows_per_kcycle`` (two rows of one slice in turn)
     - 250
     - 266
     - ``LANES`` x 1000 / 32: 250 at 8 lanes, 1000 at 32
     - workload
   * - ``accumulate_repeated_rows_per_kcycle`` (four slices, four rows each at random)
     - 1000
     - 1000
     - 4 x ``LANES`` x 1000 / 32 up to 1000: 1000
     - workload
   * - ``accumulate_alongside_per_kcycle`` (one delta per cycle over four slices)
     - 1000
     - 1000
     - 1000 (the ``pu_gd`` port)
     - workload
   * - ``fill_crossing_cycles``, ``accumulate_crossing_cycles``
     - 10, 27
     -
     - none stated
     - reset_sweep

The three rates with repeated rows miss their targets at 8 lanes. At 32 lanes the hot-hit latency meets the 12-cycle target with the same 10 cycles as at 8 lanes, but every accumulate rate of one slice misses its target. The burst, mixed and two-row rates sit near 4 rows per 15 cycles, the delta credit loop of the Slice microarchitecture (section "Delta credits"): a slice holds 4 delta credits and a credit takes 15 cycles to come round, which the lanes cover at 8 lanes (one op every 4 cycles) but not at 32 (one op per cycle). The hot-hit figures come from a window of 1,800 cycles of steady state, whose start and end the run prints as ``workload_start_ns`` and ``workload_end_ns`` for the power analysis.

Checks seen failing
-------------------

Each check was seen to fail on a copy of the RTL of this revision with one fault put in by hand, or on a damaged input of the testbench. The rows marked as mutants are the sign-off command's mutants, run one at a time from the mutant bench of ``make ete_slice-mutants`` or ``make ete_engine-mutants``, except those marked by hand, which copy a drawn mutant into the RTL of commit 3634675 outside the repository. The runs named are those that were tried on the fault, and each of them failed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fault
     - runs that failed
     - check that failed
   * - BF16 sums truncated instead of rounded
     - workload, review
     - row value
   * - response tag bit flipped on some responses
     - workload, mixed, promotion
     - tag outstanding, row value
   * - first element of every accumulate replaced
     - mixed, resets, promotion
     - accumulate carries the next delta
   * - fill credit of a fill dropped after a core reset not returned
     - resets, reset_sweep
     - fill credits when idle
   * - bit 7 of the write-back row ID flipped
     - mixed, review
     - write and accumulate row, row value
   * - ``ENGINE_INFO`` signature changed
     - review
     - register value
   * - ``pu_gd_ready`` not gated by the reset
     - resets, reset_random
     - ready low in reset
   * - adapter granting fabric credits one ``fclk`` edge early (RTL of 08:20)
     - review
     - credits used against credits granted
   * - one BF16 vector changed, and the vector file removed
     - every run
     - reference model against the vectors
   * - slice mutant: ``deltas_held`` stuck at 0 in the delta credit return
     - workload
     - accumulate rates (749, 200 and 188 rows per 1,000 cycles)
   * - slice mutant: ``cleared`` set while the memories are still swept
     - resets
     - ready low for 128 edges after ``rst_n``
   * - slice mutant: ``s3_valid`` stuck at 1 in the packet valid, so a packet repeats
     - review
     - ``SLICE_STATS`` cleared during a promotion
   * - slice mutant: bit 0 of one sketch index stuck at 1
     - review
     - sketch index pairs
   * - slice mutant: the ``ENTRY_SENT`` arm of the delta decision taken for every row in transit
     - promotion
     - accumulate carries the next delta (P5 to P7)
   * - slice mutant: transit entry 5 never matched by a lookup or delta
     - promotion
     - row value (every entry in transit)
   * - slice mutant: an arriving row in transit entry 4 not marking its set busy
     - promotion
     - one promotion per set
   * - engine mutant: ``write_take`` inverted in slice 3's write-back credit count
     - promotion
     - accumulate carries the next delta (writes among accumulates)
   * - slice mutant (second draw): a lane op at flight stage 6 blocking the next op of its kind for any row
     - workload
     - accumulate rates (two rows in turn at 166 rows per 1,000 cycles)
   * - slice mutant (second draw): the hot flag of the lane op at flight stage 7 stuck at 1, so a staged op there does not hold back the next op of its entry
     - promotion
     - row value (staged response and write-back of the staged victim)
   * - slice mutants (second draw): the sketch's halving flag held at 0, directly and through its reset, so that ageing clears the counters
     - ageing
     - promotion threshold (estimates halved)
   * - slice mutant (second draw): bit 4 of transit entry 6's set ignored in the resolve's reservation compare
     - promotion
     - one promotion per set, in the last entries
   * - slice mutant (second draw): sketch counters saturating at 0xff7f
     - saturation
     - newcomer of the second set promoted
   * - ``SLICE_CFG`` write response carrying the written ``MARGIN`` (RTL of commit 3634675 changed by hand)
     - directed
     - ``SLICE_CFG`` of revision A ("write of 0xfff3ffff answered 0x001300f3, expected 0x00130003")
   * - ``SLICE_CFG`` reading ``MARGIN`` as 2 (by hand)
     - directed
     - ``SLICE_CFG`` of revision A ("reads 0x00120023 after reset, expected 0x00120003")
   * - count updates merging only into tied entries in all 12 places of the slot-map queue (by hand; the drawn mutant has one place)
     - workload
     - hot latency in mixed traffic ("hot response ... after 15 cycles, at most 12 allowed here"), 378 lookups per 1,000 cycles
   * - slice mutant (default draw, by hand): ``hold_next`` raised by wait slot 3 of any set
     - directed
     - install beside waiting misses ("10 of 16 deltas to a hot row of the new row's set still waiting after 400 cycles")
   * - slice mutant (second draw, by hand): ``table_second`` of transit entry 5 stuck at 1
     - directed
     - stale fill in transit entry 5 ("lookup of promoted row 3 answered with kind 2, expected 1", ``SLICE_STATS`` 0x00000003)
   * - engine mutant: the written-entry update holding transit entry 3 at cold, and the same for entry 7 (by hand in every slice; the drawn mutant is in slice 2)
     - directed
     - transit table full ("slice 0, round 0: new row 3 answered with kind 2, expected 1")
   * - engine mutant: installs of transit entries 6 and 7 never queued for the slot map (by hand in every slice; the drawn mutant is in slice 0)
     - directed
     - transit table full ("slice 0, round 1: new row 3 answered with kind 2, expected 1")
   * - engine mutant: bit 2 of the response merge's count of staged responses stuck at 0 (by hand for every slice, with the merge's own assertion on its waiting flag removed, as the mutant netlist has no assertions)
     - directed
     - four staged responses ("not drained after 3000 cycles ... 4 beats outstanding")
   * - slice mutant (default draw, by hand): the install of transit entry 0 blind to its victim in entry 4 in state copy (``victim_inside``)
     - directed
     - write and accumulate row ("fabric write of 0x662039d8357c carries no prefix of its deltas from 0 to 0")
   * - engine mutant: bit 2 of the response merge's count of slice 1's staged responses stuck at 0 in the arm with a grant (by hand, with the same assertion removed)
     - directed
     - staged responses behind the merge's grants ("not drained after 3000 cycles ... 6 beats outstanding")
   * - engine mutant: bit 1 of the request FIFO's read pointer, as the writer sees it, stuck at 0 (by hand, with the fetch's two assertions on the request FIFO's count and the FIFO's own assertion against a push when full removed)
     - directed
     - requests held ("FABRIC_STATUS counts 14 accumulates lost to frst_n with no request slot free, expected 16 to 17")
   * - slice mutant (default draw, by hand): count updates merging only into tied entries in place 11 of the slot-map queue (``merge_match``), and the same with the merge of place 11 never true
     - directed
     - install held by its set ("install held by a miss, 6 count updates first: 333 lookups per 1,000 cycles with 7 rows against 430 with 6")
   * - engine mutant: the kind match of the last lane op inverted (``last_match``; by hand in every slice on the RTL of commit 0369958, the drawn mutant is in slice 2)
     - directed
     - hot row after a staged row ("tag 5: kind 0 row 0xf42e8ece3ede accepted at cycle 63648 matches no prefix from 2 to 2 of its deltas")
   * - engine mutant: ``refetch_send`` stuck at 1 where transit entry 3 is picked for a refetch (by hand in every slice on the RTL of commit 0369958, the drawn mutant is in slice 2)
     - directed
     - fetch sent again after a wait for a fetch credit ("no response for tag 39 within 3000 cycles", "lookup of promoted row 3 answered with kind -1, expected 1")

Mutants
-------

``make ete_slice-mutants`` and ``make ete_engine-mutants`` run the sign-off command's mutant check on each level (``--only lock,design,bench,mutants -j 4``). The slice is mutated in all four instances inside this testbench. Since commit 9929aca the lanes write their result element by element with constant selects, and ``ete_lanes`` is drawn like every other module. Before that, its indexed result write came out of Yosys as selects with a negative base, which Verilator reads as a zero base, and the module stood under ``[[mutants.keep]]``. The table below predates that change.

The bars are 85% of the 30 mutants drawn over all modules and 70% of the 20 drawn in control logic. Before is the testbench of commit 41ae29f with ``ete_lanes`` kept (the slice on the RTL of 15:13, the engine on that of 15:25), after is the testbench before the second-draw checks below, on the RTL of 16:40. Wall times are for ``make NAME-mutants`` with four threads while other jobs loaded the machine (load average 12 to 16).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``ete_slice``
     - 22 of 30 (73%, fail)
     - 26 of 30 (87%, pass)
     - 12 of 20 (60%, fail)
     - 14 of 20 (70%, pass)
   * - ``ete_engine``
     - 28 of 30 (93%, pass)
     - 27 of 30 (90%, pass)
     - 15 of 20 (75%, pass)
     - 15 of 20 (75%, pass)

The slice run took 7 min 30 s (9 min 26 s before), the engine run 19 min 37 s (20 min 46 s before). Most of it is the saturation run, about 20 s on the mutated netlist, which every survivor repeats, so neither run fits a CI landing of a few minutes. The engine's draw changed between the two runs because the top's RTL changed, and its after figure has new mutants of the top. The ``FABRIC_STATUS`` count of reads sent again, inverted, survived before and is now caught by the new upper bound, and ``write_take`` inverted in slice 3's write-back credit count by four accumulates and a victim's write of slice 3 waiting together.

The slice's kills came from these additions: the accumulate rates (``deltas_held`` stuck at 0), the ready outputs held low for 128 edges after ``rst_n`` (``cleared`` set during the sweep), ``SLICE_STATS`` cleared during a promotion (a packet repeated while ``s3_cfg`` stays high), the sketch index pairs (an index bit stuck at 1), a delta already in the victim in P5 to P7 (the ``ENTRY_SENT`` arm of the delta decision taken for every row in transit), four promotions at once (transit entry 5 never matched) and one promotion per set (an arriving row in entry 4 not marking its set busy).

A second draw of the slice (``--seed 2``) on the RTL of commit 9929aca missed both bars with the testbench before that revision, at 23 of 30 and 13 of 20. Five checks were added for its survivors, each seen failing above: the two-row rate in the workload run, the staged victim and hot row in turn and the promotion with its new row in transit entry 6 in the promotion run, the halved estimates in the ageing run, and the second set just below saturation in the saturation run. With them the same draw passed at 26 of 30 (87%) and 16 of 20 (80%).

The directed run
~~~~~~~~~~~~~~~~

The default draw of the slice sat on its control bar at 14 of 20 with the testbench of commit 3634675. The directed run answers the survivors that a short case can reach. The table gives the figures on the RTL of commit 3634675, which this revision leaves unchanged, before with the testbench of that commit and after with the directed run.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - level and draw
     - all, before
     - all, after
     - control, before
     - control, after
     - time, after
   * - ``ete_slice``, default
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 14 of 20 (70%)
     - 15 of 20 (75%)
     - 8 min 1 s
   * - ``ete_slice``, ``--seed 2``
     - 26 of 30 (87%)
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - 7 min 52 s
   * - ``ete_engine``, default
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 17 of 20 (85%)
     - 17 min 42 s

The after figures come from the testbench of commit 576f667 with ``make ete_slice-mutants`` and ``make ete_engine-mutants`` (``MUTANT_THREADS=4``), and for the second draw ``signoff run signoff/ete_slice.toml --only lock,design,bench,mutants -j 4 --seed 2 --out build/signoff/ete_slice.seed2``, one at a time beside other jobs (load average 12 to 16). The before figures are those of the CI run of commit 3634675 for the default draws and of the same command on that commit for the second draw. An earlier engine run with the testbench of commit 3c6e086 counted the queue row clock gate below as hung in the ageing run and gave 28 of 30. Its last run, repeated alone with the command that the check leaves beside the log, passed in 2.2 s, so the verdict came from a time-out under the machine's load, and the figure above, from the final testbench, does not count it.

The three cases that this revision adds to the directed run move both default draws, on the same RTL. The figures come from ``make ete_slice-mutants`` and ``make ete_engine-mutants`` (``MUTANT_THREADS=4``) with the testbench of commit 05df0c7, run one at a time beside a sign-off run of another job (load average about 20):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level and draw
     - all
     - control
     - time
   * - ``ete_slice``, default
     - 28 of 30 (93%)
     - 15 of 20 (75%)
     - 6 min 59 s
   * - ``ete_engine``, default
     - 29 of 30 (97%)
     - 17 of 20 (85%)
     - 15 min 31 s

The slice's draw now catches the install of transit entry 0 (its mutant 17), and the engine's the merge's count in the arm with a grant (6) and the request FIFO's pointer at the writer (13), all three in the directed run. The engine run counts mutant 97 of its control draw (the fetch's pending counts kept through the core reset) as hung in the reset_random run. Repeated alone with the command left beside its log, that run ended with ``BENCH FAIL`` after 12.9 s, first on a response for a tag with no beat outstanding, so the mutant is caught, only slowly. The second draw of the slice was not run again.

The install held by its set (testbench of commit 389615e) answers the slot-map queue's place 11, the survivor of the slice's default draw that was neither reached nor argued equivalent. ``make ete_slice-mutants`` (``MUTANT_THREADS=4``) with the testbench of commit 909477d, beside a sign-off run of revision B's slice, then gave 28 of 30 (93%) and 16 of 20 (80%) in 6 min 41 s: the draw's place-11 mutant is caught. Its four survivors are still in the draw on the mended RTL and are argued in section "Draws on the mended RTL" (the staging entry 5 clock gate's test enable, ``age_waiting`` through ``rst_n``, sketch macro 5's ``read_en`` and bit 9 of the second sketch index inverted, ``u_hash.index[19]``). In the CI rehearsal of commit 8148031 (the same testbench), the engine's draw gave 29 of 30 (97%) and 17 of 20 (85%) and the slice's 28 of 30 and 16 of 20 again.

Each mutant named below was put into a copy of the RTL of commit 3634675 by hand, outside the repository, in every slice where it is a slice mutant, the testbench was built against that copy, and the run named failed with the line quoted under "Checks seen failing". The directed run passes on the real RTL.

- Slice, default draw: ``hold_next`` raised by wait slot 3 of any set. Caught by the install beside waiting misses.
- Slice, second draw: ``table_second`` of transit entry 5 stuck at 1. Caught by the stale fill in transit entry 5.
- Engine: the written-entry update holding a transit entry of slice 2 at cold (entry 3 or 7, both tried). Caught by the transit table taken twice, in its first round.
- Engine: installs of transit entries 6 and 7 of slice 0 never queued for the slot map. Caught by the transit table taken twice, in its second round.
- Slice, default draw: ``victim_inside`` blind to a victim in transit entry 4 still in state copy. In the mutated netlist the changed compare feeds only the install of transit entry 0, so the case needs a promotion that takes entry 0 for its new row and entry 4 for its victim, with entries 1 to 3 held, and the new row's fill arriving before the victim's copy-out. The earlier sweeps held entries 0 to 2, which puts the new row in entry 3, and the lane ops ahead of a copy-out end within about 25 cycles at 8 lanes, against at least 26 for a fill (M1), so they never met it. The case holds the copy-out longer: a delta to a victim whose write has left the slice is an accumulate and a lane op, and holds every copy until its accumulate leaves the slice, which needs a write-back credit. In slice 0, entry 1 holds an arriving row, entry 2 such a victim and entry 3 a cold row, and the slice's four writes wait outside a request stream held full by accumulates of slice 3, the last of which leaves the fetch's round robin at slice 0's requests. Entry 0 is freed by an install, the delta and then the promotion into entries 0 and 4 follow, and ``frst_n`` clears the stream, after which the fetch sends the reads ahead of the writes. The new row arrives, the writes then take their credits back, the delta's lane op ends, and the lanes become free with a hot read in the victim's bank in one of the two phases. Read from a probe in a scratch copy of the tracker, in the second phase the victim could not issue in that cycle and the install of entry 1 went instead, where the mutant lets entry 0 go first and overwrite the victim's row. Caught by the install behind its victim (testbench of commit 05df0c7).
- Engine: bit 2 of the response merge's count of staged responses of slice 1 stuck at 0, in the arm with a grant. A count of 4 that takes a grant reads 7 instead of 3, and the next grant turns 7 into 2 as it would turn 3, so the mutant shows only when the slice pushes a staged response before its next grant: 7 and one more wrap to 0, and the responses still waiting are never granted. The case keeps 4 staged responses of slices 1 and 3 waiting at the merge with more lookups of their victims decided behind them. Hot lookups of slices 0 and 2 at the full rate leave one free slot in seven, and the two slices take turns in them, so a slice pushes again before its next grant. The lookups of each victim go in groups of 3, 3 and 1, so that none waits at the router for a lookup credit, which would halve the dispatch and free every other slot. Read from a probe in a scratch copy of the merge, slice 1's count took a grant at 4 three times in the directed run, twice followed by a push before the next grant. Caught by the staged responses behind the merge's grants (testbench of commit 514c700).
- Engine: bit 1 of the request FIFO's read pointer, as the writer sees it, stuck at 0. The writer sees the FIFO up to two requests fuller than it is, so with the fabric holding its request slots the FIFO fills short. The case lets an adapter of two slots take two accumulates after ``frst_n``, so that the read pointer stands at 3 when the FIFO fills, and counts the accumulates held through the next ``frst_n``: 17 on the RTL and 14 with the mutant, against at least 16. Caught by the requests held at the request FIFO (testbench of commit 1096e65).
- Slice, default draw: count updates merging only into tied entries in place 11 of the slot-map queue (``merge_match``). An update that would merge into a waiting update in place 11 appends instead, and the later updates of that way merge into the new entry, so the queue holds one entry more than the merge rule gives for as long as both wait. The inverted term would also let an update merge into an install waiting in place 11 for the same way, but no count update meets one, because the install's arriving entry reserves its way until it is written. That costs a lookup credit only when the queue is nearly full, which needs an install held at its head while updates pile up behind it. Hits of the install's own set do not hold it. The hold is registered, so a hit at stage 1 holds the head in the next cycle, in which the next lookup reads the slot map, and the install is written in the free cycle after that. Read from a probe in a scratch copy of the testbench, an install that entered the queue among hits of its set every other cycle was written one cycle later. Only lookups of the set in the wait table hold it for longer, and each of them keeps its lookup credit. The case therefore holds the install behind a miss of its set that waits for a fetch credit, and looks up hot rows of other sets in turn on the other 3 credits. With 7 rows the install and the 7 waiting updates take 8 places and the 3 credits take 3 and 4 in turn, 12 in all (probe), and the RTL gives 430 lookups per 1,000 cycles with 6 rows and with 7. With the mutant, once one of the 7 updates waits in place 11, the queue holds 9 entries, the third credit waits for a place and the rate with 7 rows falls to 333. The 7 updates take 7 places in a row after the install (places 3 to 9 in the first run, 9 to 3 in the second), so the two runs, 6 count updates apart, cover every place. A scratch case, not kept, stepped the count updates before the install from 0 to 11: the RTL gave 427 lookups per 1,000 cycles at every step with 6 and with 7 rows, and the copy gave 330 to 335 with 7 rows at the 7 steps that put an update in place 11, and 427 at the other 5 and with 6 rows at all 12. Caught by the install held by its set (testbench of commit 389615e).

The survivors of the slice's second draw (``--seed 2``), last run on the RTL of commit 3634675, and what stands against each:

- Slice, second draw, ``lane_rest`` blind to an older lane op in slot 3. The pick takes the highest slot among its candidates. If slot 3 holds an older lane op that is not issuing, either it is a candidate itself and wins, or an older op than it holds back the younger slot too, since the age order is transitive among ops still in the window. Equivalent in function.
- Slice, second draw, ``lane_valid`` inverted where slot 1 is kept out of ``lane_rest``. ``lane_rest`` is used only in a cycle in which an op issues, so ``lane_valid`` is high and the mutant lets slot 1, the op issuing, be chosen again. The next cycle finds slot 1 no longer in state lane op, issues nothing, and chooses from all slots. At 8 lanes no op can issue within 4 cycles of the one before, so the lost cycle delays nothing. Equivalent in function at the build's ``LANES``, a lost cycle at 32/``LANES`` below 3.
- Slice, second draw, ``writes_up`` ignored in the release. An accumulate or write decided on an entry in state sent or cold comes with a decision on that entry at stage E, which the release condition already excludes, a new cold entry is free, and a victim's write is taken from an entry in state write, which is never a release candidate. Equivalent in function.
- Slice, second draw, ``SLICE_STATS`` abandoned count saturating at 65,279 instead of 65,535: about 65,000 abandoned promotions are far beyond the runs' time. Not reached.
- Slice, second draw, ``staging_busy`` bit 5 stuck at 0 after the copy stage: it differs only while a victim's copy into staging entry 5 lands. Copies issue only with the lanes idle and no delta op pending, and block every op for their two cycles, so nothing else marks the entry then, and the entry is in state copying, which neither the write-back pick nor the release reads. Equivalent in function, which the proof did not settle.
- Slice, second draw, slot 3 of the delta window never seen as an older lane op in ``lane_all``: the pick takes the highest slot among the candidates, so slot 3, when older and itself a candidate, still wins, and when not a candidate, an older slot holds back the younger one anyway. Equivalent in function.
- Slice, second draw, slot 3's state read for slot 2 in the same age compare: the mutant sits in the compare of slot 2 with itself, which is masked by the age bit of a slot against itself, and that bit is always 0. Equivalent in function.

Survivors of earlier draws that neither draw picks on the RTL of commit 3634675:

- Slot 2 of the delta window in ``DELTA_LANE`` not counted as a pending lane op: it matters only when that op waits for a hot-store bank with the lanes idle while a copy is ready. Not reached.

Draws on the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~

The lanes that forward from any op in flight and the ageing that waits for undecided misses (RTL of commit 0369958) moved both default draws. With the testbench of that commit the slice's draw gave 28 of 30 (93%) and 16 of 20 (80%), and the engine's 29 of 30 (97%) and 15 of 20 (75%), both above their bars but with new survivors. The testbench of commit 2e0b5de adds two cases to the directed run for the two of them that change what the ports show, and each case was seen failing on a hand-made copy of the RTL (section "Checks seen failing").

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - level and draw
     - all, before
     - all, after
     - control, before
     - control, after
     - time, after
   * - ``ete_slice``, default
     - 28 of 30 (93%)
     - 28 of 30 (93%)
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - 5 min 54 s
   * - ``ete_engine``, default
     - 29 of 30 (97%)
     - 29 of 30 (97%)
     - 15 of 20 (75%)
     - 17 of 20 (85%)
     - 15 min 6 s

The after figures come from ``make ete_slice-mutants`` and ``make ete_engine-mutants`` (``MUTANT_THREADS=4``) on the RTL of commit 0369958 with the testbench of commit 2e0b5de, run one after the other (load average 4 to 11). The engine's draw now counts mutants 97 and 98 as caught by the directed run. The slice's draw keeps its six survivors, none of which the new cases reach, so its figures stay. The bench checks of the two runs passed in 66 s and 38 s with their builds.

Mutant numbers below are the draws' own. Where the RTL line leaves the mutated bit open, it was read from the mutant netlist of the run.

- Engine 98, slice 2, the kind match of the last lane op inverted (``last_valid && last_hot == check_hot`` in ``last_match``). An op then takes the last op's result row when the last op had the other kind of destination and the compare of the checked op's own kind matches. A hot-row op compares hot-store locations, and an op into staging carries the location that its decision formed from its set and the first hit way, which is way 0 for a victim, since its way is reserved or already holds the new row. A delta to the hot row in way 0 of a staged victim's set whose op issues 5 or more cycles after the op of a delta to the victim, with no op between, therefore adds into the victim's row. The other pairing does not occur: a hot-row op carries entry 0, which never holds a victim, or its own arriving entry, which can hold a victim only after a later copy into it. After a copy, with ``last_valid`` low, the inverted term leaves only the compare with the copy, whose result row is the row that the copy wrote. The case keeps a victim of slice 2 in transit behind a request stream held full, so that each delta to it is an accumulate and then a lane op into staging, and sends deltas to it and to the hot row in way 0 of its set in turn, 60 cycles apart. Caught by the hot row after a staged row (testbench of commit 2e0b5de).
- Engine 97, slice 2, ``refetch_send`` stuck at 1 where transit entry 3 is picked for a refetch. In the netlist the same enable moves the entry back to state fill and rewrites its stale flag, so with no fetch credit held the entry waits in state fill for a fetch that was never sent, and the lookup parked on it is never answered. The refetch is picked only when every accumulate of the row has been placed, so the case needs a stale fill of entry 3 that arrives after its accumulate has reached the fabric while the slice holds no fetch credit. After a core reset, four promotions into empty sets of slice 2 with their fills held take entries 0 to 3, a delta to the last row makes its first fill stale and its accumulate reaches the adapter, and the first three fills are let through. With the slice's promotions off, 48 misses of other sets then take its fetch credits while the adapter grants no request slot, and the stale fill is let through. Caught by the fetch sent again after a wait for a fetch credit (testbench of commit 2e0b5de).

The survivors of these draws, and what stands against each:

- Slice 13, ``ete_clock_gate`` test enable of staging entry 5 stuck at 0. It shows only while ``test_mode`` is high and staging rows are written. The interface gives ``test_mode`` for scan alone, and with it high every staging gate is open, so every staging row loads in every cycle, which the interface does not define as a function. The fault belongs to scan shift through the row's flops, which the scan flush simulation checks on netlists. That simulation was not run on a netlist with this fault. Not reached by the testbench.
- Slice 20, ``age_waiting`` kept through ``rst_n``. During a reset the slot-map queue count is cleared at the first edge and ``age_start`` is low (it needs ``cleared``, which the reset clears), so the flag clears itself through its drain condition at the second edge. The interface's minimum reset of 16 cycles therefore leaves no difference. Equivalent in function under that rule. The proof, which allows a one-cycle reset, cannot show it.
- Slice 93, sketch macro 5 read while no sweep runs (``read_en``): the read data is used by no stage. Equivalent in function.
- Slice 98, bit 9 of the second sketch index inverted (``u_hash.index[19]``): every access of that sketch row (read, write, forwarding compare and the sweeps, which cover every word) uses the same changed index, so its counters are only renumbered. Equivalent in function.
- Slice 102, the age order of an accumulate in window slot 2 ignored where slot 1 is checked in the accumulate pick. The netlist keeps each row of ``delta_older`` as a word whose bits run from slot 3 down to slot 0, so the mutated bit 2 of row 2 is ``delta_older[2][1]``. The pick takes the highest slot whose accumulate has no older accumulate in the window. The age bits follow arrival among the slots in use, since a slot's bits are written as its delta arrives, so an accumulate older than slot 2 is older than slot 1 too and still holds slot 1 back. Slot 1 is therefore let through only when slot 2 holds the oldest accumulate, and then slot 2 is a candidate as well and wins as the higher slot. Equivalent in function.
- Slice 107, place 3 of the placement queue (``placed_entry`` and ``placed_credit``) written by every take. A take needs a write-back credit, and the slice holds 4 credits less the writes waiting for placement, so at most 3 writes wait at a take. Place 3 is then either the place that the take fills or a place beyond the count after the cycle, and a placement shifts it only into a place beyond the count. Equivalent in function.
- Engine 14, the clock gate of slice port 1's queue row register always enabled. The register then also loads in cycles with no row to push, but ``staged_push`` and ``writeback_push`` read it only with ``queue_row_valid_q``, which follows a cycle in which the gate was enabled anyway. Equivalent in function, a power-saving enable.
- Engine 90, slice 0, ``flight_valid[6]`` ignored where ``result_match`` looks for the youngest lane op at stage 4 or later. An op issues only when the last issue is at least 32/``LANES`` cycles old (``ready_read``), 4 at 8 lanes, and copies issue only with no op in flight. When an op can issue with the op at stage 6, issued 7 cycles before, as the youngest at stage 4 or later, that op is therefore the last one issued and no older op is still in flight, so the last-op match (``last_match``, ``since_issue`` at 7) gives the same forwarding. Equivalent in function at 8 lanes, the build of the mutant check. At 32 lanes a later op can be in stages 0 to 3, and the checked op then waits a cycle and reads the row that stage 6 has written, a delay only.
- Engine 91, slice 2, an install of transit entry 4 or 7 waiting while the other copies out a victim of the same way in any set (the set compare of that pair stuck at 1 in ``install_next``). Installs and victim copies wait for the same idle lanes, and a victim copy goes first whenever its bank has a free read, which hot reads leave at least every other cycle, so the install waits a few cycles at most. A delay only, and the interface allows a lookup of an arriving row to be answered staged or hot. Not reached.
- Engine 103, slice 0, ``victim_pick_valid`` stuck at 1. Without a valid pick ``victim_pick`` reads entry 0, and entry 0 never holds a victim, since a promotion takes the lowest free entry for its new row and the next one for the victim, so the state check at issue never passes there. Equivalent in function.

Coverage
--------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage`` measures line and branch coverage over all runs, a module's instances counting as one. Before is the testbench of commit 41ae29f, after is this revision, both on the RTL of 16:40.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``ete_slice``
     - 1,245 of 1,249 (99.68%)
     - 1,249 of 1,249 (100%)
     - 511 of 514 (99.42%)
     - 514 of 514 (100%)
   * - ``ete_engine``
     - 2,069 of 2,073 (99.81%)
     - 2,073 of 2,073 (100%)
     - 812 of 821 (98.90%)
     - 819 of 821 (99.76%)

With the directed run, on the RTL of commit 3634675 and the testbench of commit 576f667, ``make ete_slice-coverage ete_engine-coverage`` gives 1,259 of 1,259 lines and 518 of 518 branches for the slice, and 2,081 of 2,081 lines and 823 of 825 branches for the engine (the RTL has grown since 16:40, hence the other totals). The two branches left are the ones named below.

The testbench's own fault of zero rows (next section) hid the BF16 underflow branch. The sweep of second lookups around a fill reaches a lookup decided at the edge of its fill, the full transit table reaches a cold delta that waits for a free entry, and the stream held by accumulates reaches the idle arms of the fetch's and the slice ports' grant registers.

Two branches of the engine stay uncovered, the saturation of the two counts of ``FABRIC_STATUS`` at 65,535. The write-back FIFO loses at most 66 writes to one ``frst_n`` and the fetch context sends again at most 256 reads, so saturation takes about 1,000 and 256 fabric resets with full queues, far more than the 40 s of all runs allow. They are not excluded, since a long test can reach them, and no run checks the saturation of these two counts.

Misses and open items
---------------------

- ``FABRIC_STATUS`` may count up to two writes that left just before ``frst_n``, as the interface now allows, and the checks take that margin. An accumulate that left in those cycles and was executed is therefore not told apart from a lost one.
- Faults found earlier pass since their fixes: hot lookups waiting in the lookup window past the latency that the interface allowed at the time, ``AGE_SHIFT`` read back unclamped, a packet overtaking the promotion decision of the lookup before it, a promotion decided without a second staging entry, and the fetch context overflowing. ``FABRIC_STATUS`` counting a write that the fabric had executed was settled by the interface's margin above. Fabric credits lost in the first ``fclk`` cycles after ``frst_n`` were settled by the interface rule that the adapter follows.
- Until this revision the adapter's row memory read ``rows[id]`` inside ``?:`` and Verilator inserted the key as zeros, so every row that the fabric had not written started as zeros in Verilator. Row checks held, but the BF16 cases of the review run added into zero rows and never reached the underflow branch. Results and figures from earlier revisions rest on those rows.
- At 32 lanes the workload run fails: the burst into one slice reaches 266 rows per 1,000 cycles against 1000, deltas beside hot hits 233 against 750, deltas to one row 250 against 500 and to two rows in turn 266 against 1000 (``make sim-lanes32-workload``, RTL of commit 0369958); the repeated rows over the four slices reach 1000. A slice holds 4 delta credits and a credit comes round in 15 cycles (Slice microarchitecture, section "Delta credits"), so no slice takes more than about 267 deltas per 1,000 cycles whatever its ``LANES``. The sign-off build has 8 lanes, where the loop keeps up with the lanes, but the requirement accepts 8 to 32 and the specification's rates at 32 lanes are not met. The failing run stays in ``make sim``, which therefore fails.
- The sign-off command's bench stays at 8 lanes. Its bench may not override parameters, and ``LANES`` is a constant of ``ete_pkg``, which an extra bench (files of the testbench only) cannot change, so the 32-lane runs are in ``make sim`` alone and are not part of the mutant or coverage checks.
- The specification's sustained rate at 32 lanes (0.75 rows per cycle with hot hits at the slice's highest rate) does not fit its own slot-map budget: with a lookup in every other cycle, delta reads have at most the other half of the slot-map cycles, so at most 0.5.
- Both levels meet the mutant bars on the RTL of commit 0369958 (slice 28 of 30 and 16 of 20, engine 29 of 30 and 17 of 20, against 26 and 14 needed), but the slice's second draw has not been run on that RTL, and an RTL change that moves a draw can leave a level below its bar until another test is added. Of the default draws' survivors, none is known to change a value at the ports in functional mode. Their arguments (section "Draws on the mended RTL") were read from the RTL and the mutant netlists and are not proved, and engine 90 is equivalent only at 8 lanes, the one build that the mutant check runs.
- The hot row after a staged row and the fetch sent again after a wait for a fetch credit rest on states that the testbench does not see: a staged op carrying the location of way 0 of its set, transit entry 3 taken by the fourth of four promotions after a core reset, and the slice's fetch credits used up by 48 misses. Each state was seen reached only through its hand-made mutant, which follows the RTL up to that state and fails there, so a change of the RTL's timing or allocation order can leave the case passing without reaching it.
- With the fabric holding its request slots the engine keeps 17 requests at the request FIFO (16 places and the head register), as the Top microarchitecture gives. The requests held case accepts 16 or 17, so it does not hold the engine to the last place.
- The staged responses behind the merge's grants reach a count of 4 followed by a push only by the timing of their lookups, which was set with a probe in a scratch copy of the merge. The install behind its victim likewise rests on the fetch's round robin and on waits set with a probe in a scratch copy of the tracker and the fetch. The testbench sees neither state, so a change of the RTL's timing can leave these cases passing without reaching it.
- The install beside waiting misses allows 400 cycles for 16 deltas to a hot row. The interface gives no time for a delta, and the bound is the testbench's own. At 8 lanes ops of one row issue at least 4 cycles apart (Slice microarchitecture, section "Lanes"), so the 16 deltas need at least 80 cycles, and the mutant holds them until the fabric takes requests again.
- The install held by its set rests on a bound of the testbench's own. The specification states no lookup rate for a slice while one of its lookups waits in the wait table, and the interface lets such a slice withhold its credits, so the case compares the rate with 7 rows against the rate with 6, from the merge and reservation rules of the Slice microarchitecture. It sits exactly at the queue's 12 places, so a change of the cycle in which a place is reserved or released can fail it on a correct design, or let it pass without reaching the limit. The testbench sees neither the hold nor the queue, which were read from a probe in a scratch copy of the testbench.
- Read from that probe, hits of one set do not delay an install in that set. The hold that a hit raises at stage 1 falls in the cycle in which the next lookup reads the slot map, so the install is written in the next free cycle. Misses of the set, which wait in the wait table, do hold it. The Slice microarchitecture (section "Known limits") said that a steady stream of lookups to one set delays the install, and now says this.
- With its 4 lookup credits at the slice's highest rate the slice reserves up to 5 places of the write queue, because a hit's credit leaves at its hit decision (stage 3) and reserves a place while the hit's own place is held until it passes stage 4 (probe: 4 and 5 in turn with 4 credits, 3 and 4 with 3). The specification sizes the queue at 4 + 8 places, one per credit, so with all 8 transit entries arriving and the queue empty a credit would wait a cycle at that rate. No run reaches 8 arriving entries beside lookups at the highest rate, and no check covers it.
- The directed run hard-codes the reset value 0x0012_0003 of revision A apart from ``MARGIN``, whose expected value after reset and writability stand in tb/ete_revision_pkg.sv. Under ``+revision=b`` the run fails until that file follows revision B.
- The rates with repeated rows have been seen only below their targets. No RTL that meets them has run these phases, so their warm-up, window and stream length have not been seen to pass.
- The promotion at the ageing point passed, with the rest of the ageing run, on a scratch copy of the RTL whose ageing waits until no lookup in the wait table is still to be decided and halves the install count of every transit entry as it starts. That copy is not in the repository. The held case keeps D's fill for 400 cycles after its read, which is taken to cover the ageing's 260 cycles, since the testbench does not see when the ageing starts.
- On the RTL of commit 9929aca every run ended with ``BENCH PASS`` in the four-state simulator, but the tracker's assertion that the victim select is one-hot failed in every cycle in which the slot-map data it reads was unknown, so the simulator reported the runs as failed. The assertion now holds only in cycles with a resolve at stage C, and the runs pass in the four-state simulator again.
- The hot latency is checked exactly only where the test rules out every wait that the interface allows. In random traffic it is checked only as at least 10 cycles.
- The assertions asked for by O5 (two hot responses at the merge) and S3 (write-queue overflow) are inside the design. The testbench sees them only through the hot latency and through lost updates, and relies on the RTL's own assertions, which it switches on once the power-up reset is over.
- The slot-map model learns promotions and evictions from the response kinds, because the interface does not give the count that an installed row starts with, the victim among equal counts, or the conditions beyond the count (a promotion already in flight for the set, free staging entries, write-queue places). The model follows the Slice microarchitecture (sections "Resolve pipeline" and "Transit entry states"): the promoting lookup's estimate as the count, halved at every later ageing of its slice also while the row is in transit, the lowest invalid way, else the lowest way among the lowest counts, and the estimate of each hit as the new count. Kinds and victims are checked only in directed cases, where the other conditions hold.
- The ageing run writes each slice's configuration once, before its first lookup. Random configuration writes in the mixed runs change ageing without a check on its point, so no run checks the ageing of a count that had passed ``2^AGE_SHIFT`` before ``AGE_EN`` or a lower ``AGE_SHIFT`` was written.
- The testbench has no check of four rules of the interface: no lookup is accepted at the edge after a configuration packet's, ``pu_gd_ready`` is low while a packet waits in the router, a lookup never shows a shorter prefix than a response of its row that left before the lookup was accepted, and reads are numbered in order in ``fab_req_data[61:54]``. The scoreboard checks each response against its own range of prefixes, and the adapter returns fills in read order without reading their numbers.
- The reset sweep crosses with accumulates. A write-back crossing is only met at random points in the resets and reset_random runs.
- After ``frst_n``, reads sent again are checked between the reads that the adapter dropped and that number plus the 64 rows of the fill FIFO, since fills in the FIFO at the reset are not visible to the testbench.
- ``test_mode`` is checked only with ``rst_n``, because ``frst_n`` also resets the adapter. Scan shift is not exercised here.
- Revision B is checked only through ``+revision=b``, which sets the reset value and the writable ``MARGIN`` of ``SLICE_CFG`` and adds ``MARGIN`` to the promotion threshold of the directed cases. The other directed cases expect the first lookup of a row in a set with an invalid way to promote it, which revision B also does, since an invalid victim way is promoted into without the margin (``make revb-sim``, directed run with the testbench of commit 389615e).
- The saturation run needs 264,000 cycles, half of the time of all runs, and no shorter run can saturate the eight counters that five rows of one set must share (the hash gives one row per set and index vector). It is also the longest run on a netlist and in every surviving mutant, which sets most of the mutant runs' wall time.
