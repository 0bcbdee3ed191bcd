Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each looked for one kind of fault: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). Every finding below came with a failing case worked through the plan. The fixes are now in the specification, and the column "covered by" names the test or run that must show each one. Testbench runs are named by their ``+test=`` argument, and the verification plan lists them.

A status says whether the fix is written down and whether the named test or run passes. "The named run passes" means that the whole run ended with BENCH PASS on the RTL of this landing, in Verilator and in the four-state simulator; the verification note says which case of the run holds each finding. Later work that changes the architecture gets the same kind of review.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - A delta reaches a victim row after the row's write-back has left the slice. The plan added it only into the staging copy, so the write that lands in the fabric lacks it, and a later cold read returns the row without the delta.
     - high
     - Such deltas are also sent to the fabric as accumulates behind the write. The staging entry is freed only when the last of them is placed in the fabric request stream.
     - tracker model (protocol models), and ``+test=review`` with a delta to a victim while its write-back waits for ``fab_wb_credit``, then a lookup after the write is placed
     - specified; both protocol models pass, and the named run passes on the landed RTL
   * - O2
     - A promotion reserved one staging entry but needs two, one arriving and one leaving. Eight promotions can each take an arriving entry, so no victim can be copied out, no fill can install, and ``lk_credit`` stops for good.
     - high
     - Both entries are taken at the promotion decision (one when the victim way is invalid).
     - deadlock check of the tracker model, and ``+test=review`` with every staging entry busy and promotions pending
     - specified; both protocol models pass, and the named run passes on the landed RTL
   * - O3
     - At 32 lanes the single-port hot store cannot take one row per cycle. Each accumulate needs a read and a write, the two banks give two accesses, hot hits come first, and a second delta to the same row waited for the whole pipeline.
     - high
     - The specification states the bank budget and both rates. A window of four deltas alternates the banks, and a delta that follows one to the same row takes the lane result by forwarding.
     - ``+test=workload`` (burst on alternating banks, and mixed traffic), at the build's 8 lanes, rates printed
     - fixed with L6: 250 rows per 1,000 cycles per slice in both figures at 8 lanes
   * - O4
     - Write-backs and hot responses shared one credit pool on the output row bus. With write-backs stuck behind ``fab_wb_credit``, the hot path, which must never stall, lost its place. Nothing told the tracker when a write had been placed.
     - high
     - The router reserves a hot response's place at dispatch. Staged responses and write-backs have separate credits (``ro_rsp_credit``, ``ro_wb_credit``), and a write-back credit returns when its write is placed.
     - ``+test=review``, ``fab_wb_credit`` withheld while hot lookups run at full rate, with the hot-hit latency checked at or below 12
     - specified; the named run passes on the landed RTL
   * - O5
     - Lookup queues per slice, dispatched out of acceptance order, can bring two hot hits to the response merge in the same cycle.
     - medium
     - The router dispatches at most one lookup per cycle, the oldest whose slice holds a credit. Responses carry tags and may be reordered.
     - testbench assertion in every run that the merge never sees two hot responses in a cycle, and ``+test=review`` with one slice's credits withheld
     - specified; the named run passes on the landed RTL
   * - L1
     - The victim copy could be taken while a delta to the same row was still in the lanes. The delta's hot-store write then came after the copy, and the write-back carried the row without it.
     - high
     - The copy waits for lane writes to that way, and later deltas wait for the copy and go into staging.
     - pipeline model (protocol models), and ``+test=review`` at 8 and 32 lanes, with a delta to a row in the cycle its eviction is decided
     - specified; both protocol models pass, and the named run passes on the landed RTL
   * - L2
     - Fills queued behind deltas on a slice's input row bus while those deltas waited for fabric credits, which in turn waited for the fills to drain. Nothing moved.
     - high
     - A promotion fill always has its staging entry and needs no credit. ``ri_credit`` counts delta slots only, and fills go ahead of deltas at the slice port.
     - ``+test=review``, fill FIFO full, cold deltas to one slice, fabric credits withheld and then released
     - specified; the named run passes on the landed RTL
   * - L2b
     - A core reset alone could drop a write command and keep its data, or the reverse, on the fabric side. From then on every write paired with the wrong row.
     - high
     - A write or accumulate leaves on ``fab_req`` and ``fab_wb`` in the same ``fclk`` cycle and only with both credits, so a reset drops whole pairs.
     - ``+test=reset_sweep``, ``rst_n`` alone in each cycle of a write transfer between the clocks, then every write checked against the memory model
     - specified; the named run passes on the landed RTL
   * - L3
     - A fabric reset alone cleared reads that the core was still waiting for. Arriving staging entries never freed, and later fills were matched to the wrong context.
     - high
     - After a fabric reset the top sends again every read whose fill was not delivered, oldest first, from the fetch context. Writes and accumulates in flight are counted in ``FABRIC_STATUS``. S5 completes this fix.
     - ``+test=resets``, ``frst_n`` alone with promotions and cold reads outstanding, every tag answered and the status register read
     - specified; the named run passes on the landed RTL
   * - L4
     - The slot-map count had 15 bits in the first entry format and saturated below the 16-bit estimate, so a set of saturated rows swapped on every lookup.
     - medium
     - The entry holds a 16-bit count. The 7 ID bits fixed by the set index are not stored.
     - ``+test=saturation``, counters driven to saturation with ageing off, no promotion between saturated rows
     - specified; the named run passes on the landed RTL
   * - B1
     - With buses per slice from a central router, the top strip carried about 3,600 wires at its middle against about 3,080 usable tracks in 70 um.
     - high
     - Shared lookup, delta, fill, response, write-back and request buses with a port block under each slice, about 2,330 wires. The first strip height is 72.1 um, from the track count in the specification.
     - global-routing trial of the top, with congestion map and overflow count in the run record, before the die is fixed
     - strip set at 99.90 um by the global-route trial (T03, T12R); 126,000 gcell edges of overflow remain
   * - B2
     - The bandwidth view of O3. At 32 lanes a full-rate accumulate stream needs 2 accesses per cycle and a slice's quarter share of hot hits adds 0.25, so 2.25 against 2.
     - high
     - As O3. The full rate is a burst rate, and the sustained rate under mixed traffic is stated lower (0.75 rows per cycle).
     - as O3
     - specified; the named run passes on the landed RTL
   * - B3
     - Lookups concentrated on one slice leave no slot-map cycle for writes. Installs never land, and the tracker stops after eight promotions.
     - high
     - The plan gave a two-entry write queue and held ``lk_credit`` when it was full. S3 replaced this with a queue of 12 reserved entries and a guaranteed share of the free cycles for delta reads.
     - ``+test=ageing``, one row looked up at the slice's highest rate for 10,000 cycles with promotions pending in the same slice
     - specified; the named run passes on the landed RTL
   * - B4
     - A slot-map entry needed 65 bits (valid, 48-bit ID, 16-bit count) in a 64-bit word.
     - medium
     - As L4. With 41 stored ID bits the entry needs 59 bits, busy bit included.
     - check of set index and stored-bit recovery over random IDs, and write-back row IDs checked by the testbench in every run
     - specified; the named run passes on the landed RTL
   * - B5
     - A 150 by 300 um slice gives (14,928 + 8,900) / 45,000 = 53% utilization at the estimated cell area, so the 60% utilization check fails.
     - medium
     - The outline is derived from the trial synthesis as (14,928 + cell area) / 0.6.
     - floorplan check in CI on the placed slice
     - the floorplan check passes at 64.8% after placement (S10)

Second review
-------------

A second review of the plan worked further cases through it, after the first fixes. It found five faults.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The sketch had no ageing. At one lookup per cycle over four slices, a counter gains about 359,000 a second and saturates after about 0.2 s. A saturated estimate never beats a saturated count, so promotion stops for good.
     - high
     - Every slice halves its sketch counters and slot-map counts after every ``2^AGE_SHIFT`` lookups that it takes. The specification gives the rule (section "Ageing"), and the reference model must follow it.
     - ``+test=ageing``
     - specified; the named run passes on the landed RTL
   * - S2
     - The top's IR analysis left out the current drawn by the slices. Most of the current through the top's grid was then missing, and a grid that passed could exceed its 2% share in use.
     - high
     - The top's IR run loads each slice's supply pins with that slice's full power, macros and cells, from the slice's own sign-off run, and fails when a slice has none.
     - IR check of the top's sign-off run
     - specified; the top loads each slice with 201.0 mW from the slice's sign-off run (S19, workload run, of which 157.1 mW in its memories); the top's own IR run has not run yet
   * - S3
     - Holding back ``lk_credit`` when the slot-map write queue was full acted too late. The lookups whose credits were already out still arrived, and with installs pending the queue overflowed and lost a write.
     - high
     - The queue has 12 entries, one for every lookup whose credit is out and one for every pending install. Credits and promotion fetches are given only against a reserved entry, and delta reads get a guaranteed share of the free slot-map cycles.
     - ``+test=ageing`` with one slice at its highest lookup rate, deltas to it, and promotions pending, and a queue overflow assertion in every run
     - specified; the named run passes on the landed RTL
   * - S4
     - A core reset alone lost the fabric's fill credits. The count of granted credits was cleared with the core, so rows cleared from the fill FIFO or dropped on arrival never gave their credits back, and the fabric stalled.
     - high
     - Fill-credit accounting lives in the ``fclk`` domain, outside the core reset. A credit is returned for each row cleared from the FIFO and for each fill dropped on arrival.
     - ``+test=resets`` (``rst_n`` alone in mid-traffic, then fills at full rate) and ``+test=reset_sweep``
     - specified; the named run passes on the landed RTL
   * - S5
     - After a fabric reset alone, fills of reads sent before it could still arrive. Fills carry no tag, so they matched the reads sent again after the reset.
     - high
     - ``frst_n`` also resets the fabric adapter, which discards its outstanding reads and credits. The engine then sends every undelivered read again, oldest first.
     - ``+test=resets`` (``frst_n`` alone with reads outstanding) and ``+test=reset_sweep``
     - specified; the named run passes on the landed RTL

Later findings
--------------

Findings from the implementation, reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L5
     - The interface gave the top 32 scan chains, which hold 11,200 flops at 350 each. The first synthesis of the top gave 34,670 flops, most of them the row registers of the slice ports and the response buffer, so the top chains would have held about 1,100 flops each.
     - medium
     - The top has 128 chains (``TOP_SCAN_CHAINS``), 320 for the engine.
     - chain-length check of the placed top
     - fixed; the chain-length check passes (longest top chain 323 flops, T14)
   * - L6
     - At 8 lanes a slice must move a row every 4 cycles. A delta credit returns only when the delta is applied or placed, because the router's fence for configuration packets counts credits, so each credit goes round a loop of about 24 cycles and 4 credits carry about 0.17 rows per cycle.
     - high
     - A delta credit returns when its lane operation issues, which frees its window slot, and the slice holds back its last credit until every lane write of a delta has landed, so the router's fence still counts credits. The loop is 15 cycles against the 16 that four credits at 8 lanes allow. Eight credits with eight window slots were rejected at about 10,000 more cells per slice (trial synthesis, 72,298 cells against 62,124). An assertion in the slice fails if all four credits are out while a delta's lane write is pending, and it fired on a build without the hold-back.
     - ``+test=workload`` accumulate-rate figures (burst and mixed)
     - fixed: ``+test=workload`` gives 250 (burst) and 250 (mixed) rows per 1,000 cycles per slice, in both simulators
   * - L7
     - The ``pu_lk`` pins start the west half (69 to 100 um from the west edge), and slice 3's lookup pins lie at 486 um. Cycle 2 of the hot-hit path carries the selection and this run of about 400 um into the slice port's lookup register, which must then stand within about 60 um of the slice pin, since the slice's input budget leaves the top 200 ps. At the placement's wire estimate (about 2.2 ps per um, buffered) the run alone needs more than the cycle.
     - high
     - The 200 ps was the slice's budget, not what its view asks: the slice wants ``lk_id`` 354 ps and ``lk_valid`` 315 ps after the edge, so the top's lookup register may stand well back from the pin. The lookup registers now stand up to 150 um from their pins toward the ``pu_lk`` pins (floorplan note, "Slice ports"), which gives the run from the window that much less wire and its own run into the slice that much more. With the register at the pin the run missed by 58 to 121 ps (runs T15e to T19); from T20a on the lookup paths meet.
     - ``ete_engine-timing`` after placement (run record "Top timing after placement")
     - fixed after placement; the routed top is not yet timed
   * - L8
     - The slice's output port buffers were placed by the placer, up to 170 um inside the slice (``ro_data[244]``'s buffer at y = 170 um), and its timing views then gave the top the wire behind each output: 44 fF of pin capacitance and an arc of 899 ps on ``ro_data[244]``, and 170 slice pins over the 320 ps slew limit at the top, up to 650 ps. The slice's own sign-off run (S19) passed, since it loads each output with 4 fF only.
     - high
     - A hook before the slice's repair moves every port buffer to its pin and fixes it there. The views then give 0.3 fF on the row outputs.
     - the slice's views (pin capacitance of ``ro_data``, ``ro_meta`` and ``ri_valid``); ``ete_engine-timing`` (run record "Top timing after placement")
     - fixed for the row ports; the scan outputs still give 22 to 24 fF, behind a repair buffer up to 118 um from the pin
   * - L9
     - ``pu_rsp_ready`` arrives 270 ps into the cycle and reached the merge's control registers through five gates (-47 to -57 ps after placement), and the enables of the response buffer's ten row clock gates through the push logic, which the router's repair, timing the gates against the tree to come, found 95 to 157 ps short.
     - medium
     - The last alternatives of the buffered flag and of the place counts are formed without ready and kept apart in synthesis, so ready only selects. Every arriving row is written into the free row at the buffer's write pointer, also when it passes straight on, so ready leaves the rows' gate enables. The output register's gate still takes ready.
     - the queue's new assertions (a row written without a push never meets a held row) in all eleven runs in Verilator with assertions on, and in ``+test=mixed`` (seed 1) and ``+test=review`` in the four-state simulator; ``ete_engine-timing``
     - fixed after placement; the output register's gate is left to the clock tree
   * - L10
     - The top's clock-tree scripts take the memories' clock pins off the clock net before the tree and hang each afterwards on a copy of the nearest leaf buffer, of any clock. In the routed top the fetch-context memories (on ``clk`` in the RTL) hung on ``fclk``, and the fill and write-back FIFO memories had both clock pins on one clock. Equivalence of the routed top against the RTL found it (CI run T28); earlier runs proved only the placed netlist, and the scan flush after the tree does not clock the memories.
     - high
     - Each pin joins the tree of the net that it left (``flow/post_cts.tcl``); a net with no buffer below it takes the pin back.
     - ``ete_engine-equiv`` on the routed top in CI
     - fixed in the flow; the slice, whose memories all sit on ``clk``, routes to the same DEF
   * - L11
     - The slices' port registers are clocked 21 to 104 ps before the top's registers that face them (flat timing of the routed levels, T27; 25 to 81 ps in T30), most at slice 3, whose inputs hold the top's worst routed setup paths. Flat timing also counts the port budgets from the mean arrival of all registers, the slices' included, so the top's port paths read 10 to 20 ps worse there than in the top's own check. The top's tree gives the slices' branch by the insertion delay of their views, and that branch comes out shorter than the balance asks.
     - medium
     - open
     - ``make targets-check`` (level skew, limit 30 ps) and ``make flat-timing``
     - open

Revision B
----------

The plan of revision B (the revision B note) was reviewed in the same way, by a reviewer who had
only the requirements and that plan. The note now holds each fix. "Margin run" is the run
``+test=margin +seed=10 +revision=b`` of ``make revb-sim``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Victim count 0x0FFF with margin 1: the carry ripples through the 4-bit add and the increment of ``count[15:4]``. The plan costed the ripple form at 36 cells but gave it the 100 to 120 ps of a log-depth form, against 207 ps on the count side, and its fallback compare would take the total past 150 cells.
     - high
     - ``d_margin`` is registered at stage C, so the adder starts from registers. Synthesis of the patched slice built the ripple form and met the compare with 94.1 ps (no wires); the prefix form is held in reserve at about 15 cells. The fallback compare is dropped: the ECO rewires the existing compare.
     - ``make revb-synth-path`` on both synthesized slices; the routed timing of the ECO
     - synthesized; routed figure open
   * - R2
     - The plan put the ``d_margin`` select near ``c_slot`` (x = 33 to 40 um) and the adder near ``d_victim_count`` (x = 99 to 107 um), so the path from ``d_margin`` to ``e_beats`` started 60 um away and was not budgeted.
     - medium
     - ``d_margin`` stands beside the adder, and the select's wire lies in front of it (465 ps of slack). The path from ``d_margin`` is in the timing tables.
     - ``make revb-synth-path``; the routed timing of the ECO
     - fixed in the plan; routed figure open
   * - R3
     - A new flop on one leaf linked after a scan flop on another leaf gives short scan links across leaves with no logic in between, whose shift-mode hold at FF was not planned.
     - medium
     - Each new flop is linked after the nearest scan flop on its own leaf, and the spare cells cover hold buffers.
     - scan flush and shift-mode sign-off of the routed revision B slice
     - fixed in the plan; not yet run
   * - R4
     - The ECO limits (150 added or resized, 400 moved) and the frozen macros, pins, grid and tree were counted only from a synthesis, not on the routed result.
     - medium
     - The slice's revision B configuration holds both limits as goals on the ``[frozen]`` figures. The ``[frozen]`` table itself, with revision A's routed slice as its start, is the layout ECO's.
     - ``signoff run signoff/ete_slice_revb.toml`` with the layout ECO
     - goals written; not yet run
   * - R5
     - Under the plan's four faults, the read-back, free-way and margin-0 cases all passed, and a wrapped 16-bit sum, an invalid way counted as zero, read-back held at zero, a write that keeps the old margin and the wrong wait slot were not tried.
     - medium
     - Nine faults were tried on the margin run (revision B note, "Reference model and testbench"). Eight fail it. The wrapped sum passes, as R6 explains. The margin-0 case checks that an estimate equal to the count stays cold.
     - margin run on each faulty copy
     - eight caught; wrapped sum open
   * - R6
     - A 16-bit sum wraps only at victim counts of 65,521 and above with margin 15, and the plan's saturated-victim case named no count and no way to reach one.
     - medium
     - Left without a case: four ways at such counts need some 65,000 lookups of rows sharing sketch counters, beyond the bench's 40 s with the other runs. The note states the range of victims never displaced.
     - none
     - open
   * - R7
     - Software written for revision A writes ``SLICE_CFG`` = 0x0012_0003 and sets the margin to 0 on revision B. The plan defined neither the full-word write nor the response of a clamped write.
     - medium
     - The note states that a write sets every field and that one field is changed by read, modify and write, and that the response is the register after the write. The read-back case writes ``PROMOTE_EN`` and ``MARGIN`` in one packet. The interface's ``SLICE_CFG`` row is for the specification's owner to extend.
     - margin run, write and read-back
     - in the note; interface open
   * - R8
     - On revision A a write of 0xF0 must read back zero and leave the rule unchanged, and no revision A case checked it.
     - medium
     - The revision A testbench gets that check separately.
     - the revision A testbench
     - open
   * - R9
     - The free-way rule and the margin in force at stage 4 can be seen at the fabric port, but only the plan states them.
     - medium
     - Both belong in the interface's ``SLICE_CFG`` row and "Configuration packets", which this change does not edit.
     - margin run (free way, write in flight)
     - tested; interface open
   * - R10
     - No case for a decision taken again after an allocation, for the first decision after a core reset, or for slices at different margins.
     - medium
     - The threshold cases run with slices at 0, 15 and 7 at once. The other two are listed in the note as without a case.
     - margin run
     - partly open
   * - R11
     - Expected outcomes taken only from ``promotes`` repeat the RTL line, so a fault in both passes.
     - low
     - Each case states the outcome of its numbers and fails when ``promotes`` disagrees, then checks the response.
     - margin run
     - fixed
   * - R12
     - "No logic cell has to move" did not hold for the cells outside the kept region.
     - low
     - The note says which cells lie outside the region and that their moves count against 400.
     - ``[frozen]`` figure ``cells_moved``
     - fixed in the note
   * - R13
     - The sink count of ``clkbuf_leaf_15_clk``, the derates in the slack table and the threshold voltage of the new cells were not given, and leaves were named from one build.
     - low
     - 51 sinks; the table includes the constraints' 5% derates; the ECO picks leaves by query and keeps the thresholds that synthesis chose, which the SLVT limit measures.
     - ``make revb-compare-site``; the ECO's sign-off
     - fixed in the note
   * - R14
     - Top-level chain lengths, revision B's hand-off views and CI coverage of revision B were not stated.
     - low
     - The slice's chains run to the engine's ports, so the top's chains do not change. Views come from the routed revision B levels by revision A's rules. CI runs no revision B target.
     - the note
     - stated
   * - R15
     - The saturation statement covered only a count of 65,535.
     - low
     - At margin m no victim of 65,535 - m or more is displaced.
     - the note
     - fixed
