Verification of the engine
==========================

The engine is verified at its own ports by one self-checking testbench, written from the interface (Interface of the engine and the slice) and the specification (Sabhal-ETE specification). The testbench drives the pooling-unit ports and plays the fabric adapter, and a transaction-level reference model predicts every response and every fabric command. It holds the engine once, with the RTL's own parameter values, and looks at nothing inside it. Each run is a test sequence chosen by ``+test=`` and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. ``make sim`` runs every run in Verilator. The same runs go through the four-state simulator with ``make sim-`` followed by that simulator's name, which tools/ gives.

Testbench
---------

The testbench has four parts:

- The pooling-unit agent drives lookups, configuration packets and deltas from queues, with optional idle cycles, and holds ``pu_rsp_ready`` high, low or random. It checks that a response stays stable while it waits for ready, that no beat is taken while ``rst_n`` is low, and that no control output is unknown once the first reset has acted.
- The fabric adapter grants request and write-data credits from a number of slots (16 and 8 by default), starting at the fourth ``fclk`` edge after ``frst_n`` rises as the interface allows, executes requests in the order sent against a row memory, and returns one fill per read in read order after a random latency. A write replaces the row and an accumulate adds the 32 deltas by the BF16 rules. Like the real adapter it is reset by ``frst_n``, and it then drops its reads and its credits. Tests can hold back fills, request credits and write-data credits.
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
   * - promotion
     - a row answered hot since the last core reset had an earlier lookup answered from staging; in directed cases, a new row is promoted by the first lookup whose estimate is above the victim's count (one lookup of slack for a queued count update), the model's lowest-count row is the one evicted, no promotion with ``PROMOTE_EN`` clear, ``SLICE_STATS`` counts installs and abandoned promotions, including an install that follows a clear of the register while its fill was held; a lookup of an arriving row is answered staged or hot
   * - sketch
     - for each of the 40 index bits, a row that shares three counters with another and differs in that bit of the fourth index stays cold in a full set after the other has been looked up past the victim's count
   * - accumulate rates
     - in the workload run, a burst into one slice reaches ``LANES``/32 rows per cycle, deltas beside hot hits in one slice reach the same (0.75 above 24 lanes), one delta per cycle over four slices reaches 4 x ``LANES``/32 rows per cycle up to one per cycle, and deltas to two rows of one slice in turn reach 2 rows per 7 + 32/``LANES`` cycles, each within 1% for the edges of the window
   * - lane hazards
     - deltas to a staged victim whose write waits for a write-back place, in turn with deltas to a hot row of its slice: the victim's staged response and its write-back hold every delta
   * - ageing
     - a slice with ``AGE_SHIFT`` 4 withholds its credits after every 16th lookup that it takes, seen at the port as a pause of more than 150 cycles in acceptance within the 8 lookups that follow each 16th (4 can hold the slice's credits and 4 wait in the router)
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

Each run has a watchdog of simulated time (200 us, 400 us for saturation). Times are wall-clock seconds in Verilator on the build machine under the load of other jobs (load average about 12), and cycles count ``clk`` edges. The workload, ageing, promotion and saturation runs were measured with this revision's testbench on the RTL of commit 9929aca (22:35), the others on the RTL of 16:40.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - plusargs
     - what it covers
     - cycles
     - time (s)
   * - ``+test=workload``
     - 64 rows made hot, then lookups every cycle spread over the four slices with a delta beside each one and responses always ready; a delta burst into one slice over alternating banks; deltas to two rows of one slice in turn; mixed traffic in one slice (one row looked up at the slice's highest rate, deltas over both banks); the four accumulate rates against ``LANES``; final row check
     - 12,430
     - 0.5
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
     - ageing pauses, promotions following the traffic across ageing points, the promotion threshold on halved counts, one row looked up at its slice's highest rate for 10,000 cycles with promotions pending, back-to-back lookups and deltas over four sets of one slice; estimates halved at an ageing point, with a new row's estimate well above its victim's count afterwards
     - 29,979
     - 1.2
   * - ``+test=promotion +seed=8``
     - one stale fill (fetched again and installed), two stale fills (promotion abandoned, waiting lookup answered by a fresh fetch), a second lookup of an arriving row, and the cases that the Protocol models note (section "Findings") asks of ``+test=promotion``, next section; a victim's write taken between four accumulates of its slice while the request stream is full, in slices 3 and 2; four promotions at once so that the transit table fills, once with fills held and once with the request stream full; a new row of a set whose promotion is in flight, which must stay cold, also with that promotion's new row in transit entry 6 and entries 0 to 5 free again; a staged victim and a hot row of its slice taking deltas in turn at the lanes' rate while the victim's write waits for a write-back place
     - 81,302
     - 3.3
   * - ``+test=saturation +seed=9``
     - five rows of one set whose sketch counters are all shared with two of them; 65,535 lookups of each of the two saturate every counter, after which a saturated newcomer never displaces a saturated resident; five rows of a second set on the same counters, whose residents are hit just below saturation, so that their saturated newcomer must displace one
     - 264,307
     - 12.0

All eleven runs took 20 to 25 s together in Verilator (``make sim``) on the RTL of 16:40, within the 40 s budget, and the four-state simulator gave the same verdicts (``make sim-`` with its name, 13 to 16 s). With this revision on the RTL of commit 9929aca, the bench check of the sign-off command timed them at 14.9 s together, the saturation run 8.2 s of it, and 30.8 s under a heavier load.

Results
-------

On the RTL of 16:40 (commit 1394db4 with the top's uncommitted timing changes), in Verilator (``make sim``) and in the four-state simulator, every run passes:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - run
     - result
     - note
   * - workload, mixed (3 seeds), resets, reset_sweep, reset_random, review, ageing, promotion, saturation
     - pass
     - consecutive lookups to one slice take 10, then 11 and 12 in turn, within the interface's bound of 12

The eleven runs take 20 to 25 s together in Verilator, the saturation run 11.6 s of it. ``make ete_slice-bench`` and ``make ete_engine-bench`` pass every bench item.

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

The note asks for each case at 8 and 32 lanes. The testbench runs them at the build's ``LANES`` only.

Figures
-------

From the runs on the RTL of 16:40, built with ``LANES`` = 8 (``ENGINE_INFO``), and the two-row rate from the workload run on the RTL of commit 9929aca. The four accumulate rates fail the workload run when they fall more than 1% below their target.

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - figure
     - value
     - target
     - run
   * - ``hot_hits_per_kcycle`` (lookups spread over the slices)
     - 1000
     - 1000
     - workload
   * - ``hot_hit_latency_max`` (same window)
     - 10
     - at most 12
     - workload
   * - ``accumulate_burst_per_kcycle`` (one slice, alternating banks)
     - 250
     - 250 at 8 lanes, 1000 at 32
     - workload
   * - ``accumulate_mixed_per_kcycle`` (one slice, hot hits at its highest rate)
     - 250
     - 250 at 8 lanes, 750 at 32
     - workload
   * - ``slice_lookups_per_kcycle`` (same window)
     - 500
     - 500
     - workload
   * - ``accumulate_two_rows_per_kcycle`` (two rows of one slice in turn)
     - 180
     - 2000 / (7 + 32/``LANES``), 181 at 8 lanes
     - workload
   * - ``accumulate_alongside_per_kcycle`` (one delta per cycle over four slices)
     - 1000
     - 1000 at 8 lanes (the ``pu_gd`` port)
     - workload
   * - ``fill_crossing_cycles``, ``accumulate_crossing_cycles``
     - 10, 27
     - none stated
     - reset_sweep

The hot-hit figures come from a window of 1,800 cycles of steady state, whose start and end the run prints as ``workload_start_ns`` and ``workload_end_ns`` for the power analysis.

Checks seen failing
-------------------

Each check was seen to fail on a copy of the RTL of this revision with one fault put in by hand, or on a damaged input of the testbench. The rows marked as mutants are the sign-off command's mutants, run one at a time from the mutant bench of ``make ete_slice-mutants`` or ``make ete_engine-mutants``. The runs named are those that were tried on the fault, and each of them failed.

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

A second draw of the slice (``--seed 2``) on the RTL of commit 9929aca missed both bars with the testbench before this revision, at 23 of 30 and 13 of 20. Five checks were added for its survivors, each seen failing above: the two-row rate in the workload run, the staged victim and hot row in turn and the promotion with its new row in transit entry 6 in the promotion run, the halved estimates in the ageing run, and the second set just below saturation in the saturation run. With them the same draw passes at 26 of 30 (87%) and 16 of 20 (80%), 8 min 16 s for the mutant check with four threads. The default draw with this testbench gives 27 of 30 and 14 of 20 (7 min 49 s), the figures recorded for the same RTL before these checks, and the engine's default draw gives 27 of 30 and 15 of 20 (21 min 40 s), against 27 and 14 recorded before them. The survivors of the second draw:

- ``staging_busy`` bit 5 stuck at 0 after the copy stage: it differs only while a victim's copy into staging entry 5 lands. Copies issue only with the lanes idle and no delta op pending, and block every op for their two cycles, so nothing else marks the entry then, and the entry is in state copying, which neither the write-back pick nor the release reads. Equivalent in function, which the proof did not settle.
- Slot 3 of the delta window never seen as an older lane op in the lane pick: the pick takes the highest slot among the candidates, so slot 3, when older and itself a candidate, still wins, and when not a candidate, an older slot holds back the younger one anyway. Equivalent in function.
- Slot 3's state read for slot 2 in the lane pick's age compare: the mutant sits in the compare of slot 2 with itself, which is masked by the age bit of a slot against itself, and that bit is always 0. Equivalent in function.
- ``SLICE_STATS`` abandoned count saturating at 65,279 instead of 65,535: about 65,000 abandoned promotions, each with two stale fills, are far beyond the runs' time. Not reached.
- Four control mutants of the tracker (lane pick of the rest with one slot or ``lane_valid`` ignored, ``table_second`` stuck at 1, ``writes_up`` ignored in the release): not analysed beyond their place.

Survivors of the earlier slice run at the default draw, and why no run catches them:

- ``ete_clock_gate`` test enable of staging entry 5 stuck at 0: it shows only while ``test_mode`` is high and staging rows are written. The interface gives ``test_mode`` for scan alone, the testbench raises it only around a core reset with no traffic, and scan is checked by the scan flush simulation on netlists. Not reached.
- ``victim_inside`` blind to a victim in transit entry 4 still waiting for its copy-out: an install must reach the lanes in a cycle where the lanes are free but the victim's bank is taken by a hot read. The M1 and P5 to P7 sweeps do not meet that cycle. Not reached.
- ``age_waiting`` kept through ``rst_n``: the reset must fall in the few cycles between a slice's ageing point and the end of its slot-map queue's drain. The new reset case falls during the ageing sweep itself, which the mutant does not change. Not reached.
- Slot 2 of the delta window in ``DELTA_LANE`` not counted as a pending lane op: it matters only when that op waits for a hot-store bank with the lanes idle while a copy is ready. Not reached.
- Count updates merging only into tied entries of the slot-map queue (``merge_match``): updates then append instead of merging, with the same final counts, so only the queue's occupancy and the lookup credits change. A performance fault that no latency check of random traffic bounds.
- Sketch macro 5 read while no sweep runs (``read_en``): the read data is used by no stage, so no output changes. Equivalent in function.
- Bit 9 of sketch index 2 inverted: every access of that sketch row (read, write, forwarding compare and the sweeps, which cover every word) uses the same changed index, so its counters are only renumbered. Equivalent in function.
- The age order between one pair of window slots ignored in the accumulate pick: it changes the order only of two accumulates waiting together in those two slots, which must be of one row to show. Not reached.
- Every write-back place written by a take (``placed_credit``, the instance of place 3): place 3 is read only when it holds the last of four outstanding writes, and it was written in the cycle that made it so, so the extra writes land in a place that is not in use. Equivalent in function, which the proof did not settle in its time.
- ``hold_next`` raised by a waiting lookup of any set: the head of the slot-map queue waits longer, which delays installs and lookup credits but changes no result. A performance fault.

Survivors of the last engine run:

- Bit 2 of the response merge's count of staged responses of one slice stuck at 0: it shows only with four staged responses of one slice waiting at once. Not reached.
- Bit 1 of the request FIFO's read pointer, as the writer sees it, stuck at 0: the writer then sees up to two more rows than are in the FIFO, so it only holds requests back sooner. A performance fault.
- The clock gate of one row queue in slice port 1 always enabled: the row register then also loads in cycles in which its queue place is free. Not analysed in full.
- Five control mutants, each of one transit entry in one slice's tracker (an install waiting on a victim of any set, a written entry's state update, ``table_stale`` cleared by every refetch, an entry offered for release, an install never queued for the slot map): each needs that entry in that state in that slice. The first only delays installs; the others are not analysed beyond their place.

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

The testbench's own fault of zero rows (next section) hid the BF16 underflow branch. The sweep of second lookups around a fill reaches a lookup decided at the edge of its fill, the full transit table reaches a cold delta that waits for a free entry, and the stream held by accumulates reaches the idle arms of the fetch's and the slice ports' grant registers.

Two branches of the engine stay uncovered, the saturation of the two counts of ``FABRIC_STATUS`` at 65,535. The write-back FIFO loses at most 66 writes to one ``frst_n`` and the fetch context sends again at most 256 reads, so saturation takes about 1,000 and 256 fabric resets with full queues, far more than the 40 s of all runs allow. They are not excluded, since a long test can reach them, and no run checks the saturation of these two counts.

Misses and open items
---------------------

- ``FABRIC_STATUS`` may count up to two writes that left just before ``frst_n``, as the interface now allows, and the checks take that margin. An accumulate that left in those cycles and was executed is therefore not told apart from a lost one.
- Faults found earlier pass since their fixes: hot lookups waiting in the lookup window past the latency that the interface allowed at the time, ``AGE_SHIFT`` read back unclamped, a packet overtaking the promotion decision of the lookup before it, a promotion decided without a second staging entry, and the fetch context overflowing. ``FABRIC_STATUS`` counting a write that the fabric had executed was settled by the interface's margin above. Fabric credits lost in the first ``fclk`` cycles after ``frst_n`` were settled by the interface rule that the adapter follows.
- Until this revision the adapter's row memory read ``rows[id]`` inside ``?:`` and Verilator inserted the key as zeros, so every row that the fabric had not written started as zeros in Verilator. Row checks held, but the BF16 cases of the review run added into zero rows and never reached the underflow branch. Results and figures from earlier revisions rest on those rows.
- The accumulate rates and the protocol model cases run only at the ``LANES`` of the build. The testbench cannot override the parameter, so the 32-lane figures and cases need a build at 32 lanes.
- The specification's sustained rate at 32 lanes (0.75 rows per cycle with hot hits at the slice's highest rate) does not fit its own slot-map budget: with a lookup in every other cycle, delta reads have at most the other half of the slot-map cycles, so at most 0.5.
- Both levels meet the mutant bars with little to spare (the slice's second draw at 26 of 30 against 26 needed, the engine at 27 of 30). An RTL change that moves the draw can leave a level below its bar until another test is added.
- The two-row rate assumes that an op waits for the write of the op two before it and issues in the next cycle, as the lane figures of the Slice microarchitecture give. It was measured at 8 lanes only.
- On the RTL of commit 9929aca every run ended with ``BENCH PASS`` in the four-state simulator, but the tracker's assertion that the victim select is one-hot failed in every cycle in which the slot-map data it reads was unknown, so the simulator reported the runs as failed. The assertion now holds only in cycles with a resolve at stage C, and the runs pass in the four-state simulator again.
- The hot latency is checked exactly only where the test rules out every wait that the interface allows. In random traffic it is checked only as at least 10 cycles.
- The assertions asked for by O5 (two hot responses at the merge) and S3 (write-queue overflow) are inside the design. The testbench sees them only through the hot latency and through lost updates, and relies on the RTL's own assertions, which it switches on once the power-up reset is over.
- The slot-map model learns promotions and evictions from the response kinds, because the interface does not give the count that an installed row starts with, the victim among equal counts, or the conditions beyond the count (a promotion already in flight for the set, free staging entries, write-queue places). The model follows the Slice microarchitecture (sections "Resolve pipeline" and "Transit entry states"): the promoting lookup's estimate as the count, the lowest invalid way, else the lowest way among the lowest counts, and the estimate of each hit as the new count. Kinds and victims are checked only in directed cases, where the other conditions hold.
- The interface does not say how the ageing count behaves when ``AGE_SHIFT`` or ``AGE_EN`` is written while lookups are counted. The ageing run writes each slice's configuration once, before its first lookup. Random configuration writes in the mixed runs change ageing without a check on its point.
- The reset sweep crosses with accumulates. A write-back crossing is only met at random points in the resets and reset_random runs.
- After ``frst_n``, reads sent again are checked between the reads that the adapter dropped and that number plus the 64 rows of the fill FIFO, since fills in the FIFO at the reset are not visible to the testbench.
- ``test_mode`` is checked only with ``rst_n``, because ``frst_n`` also resets the adapter. Scan shift is not exercised here.
- Revision B is checked only through ``+revision=b``, which sets the reset value and the writable ``MARGIN`` of ``SLICE_CFG`` and adds ``MARGIN`` to the promotion threshold of the directed cases. The other directed cases expect the first lookup of a row in a set with an invalid way to promote it, which revision B may not do.
- The saturation run needs 264,000 cycles, half of the time of all runs, and no shorter run can saturate the eight counters that five rows of one set must share (the hash gives one row per set and index vector). It is also the longest run on a netlist and in every surviving mutant, which sets most of the mutant runs' wall time.
