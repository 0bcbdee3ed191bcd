Sabhal-ETE specification
========================

Sabhal-ETE is the hot/cold embedding tiering engine of the recommendation training accelerator. One engine sits between a pooling unit and the fabric adapter of one HBM stack, and the chip carries eight. The engine counts every lookup in a count-min sketch, keeps the most often used embedding rows in on-die SRAM, promotes a cold row when its count beats the coldest hot row of its set, and adds gradient deltas into rows wherever they are. We build it in ASAP7 at 1.47 GHz, with about 300,000 placed cells and 98 SRAM macros.

The row space is hashed over four identical slices. Each slice is one hardened partition, placed four times, and holds the sketch, slot map, hot store, accumulate lanes and promotion tracker for its quarter. The top routes lookups and deltas to the slices, merges their responses, and carries fetches, fills and write-backs across to the fabric clock. What is seen at the ports and registers of both levels is in the interface (Interface of the engine and the slice). This note gives the plan behind it, with its budgets, clocking and floorplan.

Levels and names
----------------

=====================================  ==========================================================
item                                   name
=====================================  ==========================================================
top level, RTL module, sign-off name   ``ete_engine``
hardened partition                     ``ete_slice``, instances ``u_slice_0`` to ``u_slice_3``
core clock                             ``clk``, 1.47 GHz (680 ps in the SDC)
fabric clock, asynchronous to ``clk``  ``fclk``, 1.1 GHz (909 ps)
resets, active low                     ``rst_n`` (core), ``frst_n`` (fabric)
modes                                  ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_en`` and ``test_mode`` high)
engine port prefixes                   ``pu_`` toward the pooling unit on ``clk``, ``fab_`` toward the fabric adapter on ``fclk``
slice port prefixes                    ``lk_`` lookups, ``ri_`` input rows, ``ro_`` output rows, ``rq_`` fetch requests
sizing parameter                       ``LANES``, accumulate lanes per slice, 8 to 32, planned 32
=====================================  ==========================================================

Sign-off runs one configuration per level, ``ete_slice`` and ``ete_engine``. Revision B is a variant of each and is held to the same limits.

Memories
--------

Every macro stands behind a wrapper module, and so do the clock gates (``ete_clock_gate``, with the cell's test enable on ``test_mode``) and the synchronizers (``ete_sync``, ``ete_reset_sync``).

==================  =======================  ==========  =====  =============================================
unit                macro                    wrapper     count  organisation
==================  =======================  ==========  =====  =============================================
sketch              ``fakeregfile_128x64``   sketch      8      four rows of 1,024 16-bit counters, two macros per row, four counters per word, masked 1R1W
slot map            ``fakeram7_128x64``      slotmap     4      one macro per way, 128 sets, 1RW
hot store           ``fakeram_256x128``      hotstore    8      512 rows of 512 bits in two banks of 256, each bank four macros wide, 1RW
fill FIFO           ``fakeregfile_64x64``    fifo        8      64 rows of 512 bits, written on ``fclk``, read on ``clk``
write-back FIFO     ``fakeregfile_64x64``    fifo        8      64 rows of 512 bits, written on ``clk``, read on ``fclk``
fetch context       ``fakeram_256x64``       context     2      256 outstanding reads of 128 bits, 1RW
==================  =======================  ==========  =====  =============================================

The first three lines are per slice, so the slices hold 80 macros and the top 18. The wrapper names carry the prefix ``ete_sram_``.

The kit ships no simulation model for ``fakeram7_128x64``, and its fakeregfile models do not match their LEF, so we use models of our own for all five macros. They read on the clock edge and give the data after it. In the single-port macros, a write cycle or a cycle with the enable low gives unknown read data. In the regfiles, a read of the address written at the same edge gives unknown data in the written (masked) bits and the stored value in the others, and a read with the enable low gives unknown data. The design never uses such a read. The sketch forwards instead (see "Slice data flow"), and the FIFO pointers never let a row be read while it is written.

The kit's Liberty for these macros is typical only (0.7 V, 25 C). Timing through them carries a 10% derate, and every figure below that rests on them is an estimate.

Data flow
---------

Slice data flow
~~~~~~~~~~~~~~~

A lookup or delta enters on the south edge and passes these units in order. The slice microarchitecture gives their detail.

- ``hash`` takes the 48-bit row ID through an H3 XOR matrix to a 7-bit slot-map set and four 10-bit sketch indices. The top uses the same kind of matrix for the 2-bit slice select. The constants are in ``ete_pkg``. The set matrix fixes 7 ID bits by the set index, so a slot-map entry stores the other 41.
- ``sketch`` increments the four counters of every lookup by read-modify-write, saturating at 65,535. A counter updated in one cycle must be visible to an update of the same counter in the next, so the increment forwards from the two younger write stages by index compare. The estimate is the minimum of the four new values.
- ``slotmap`` reads all four ways of the set in one cycle and compares IDs. An entry holds valid, busy, 41 ID bits and a 16-bit count. The busy bit is reserved and written as zero, because the tracker's transit table holds every row in transit and every lookup and delta checks it beside the slot map. The victim is an invalid way if there is one, else the valid way with the lowest count.
- ``hotstore`` has two banks selected by the low set bit, one access per bank per cycle. Hot-hit reads have priority.
- ``lanes`` holds ``LANES`` BF16 adders, so a row passes in 32/``LANES`` beats. A delta that follows another delta of the same row takes the lane result by forwarding, so every row sees its deltas in acceptance order with the same rounding as the reference model.
- ``tracker`` runs promotions. It owns a staging buffer of 8 rows and a transit table that every lookup and delta checks beside the slot map. A promotion takes two staging entries at its decision (one when the victim way is invalid), copies the victim out as a write-back, and installs the fill. The protocol and its models are in the protocol models note, whose section "Rules" gives eight rules that the tracker must keep: an install waits for the victim's copy-out, an abandoned promotion keeps its way busy until the copy-out, a fill is stale when a delta to its row leaves as an accumulate in its arrival cycle, count updates come only from slot-map hits, installs and write-backs wait for lane writes into their staging rows, a promotion decision retargets the window's deltas of both rows, and an entry is freed only when nothing in the window or the pipeline still refers to it. The models found each rule as a counterexample, and the testbench's ``promotion`` run holds a case for each.
- ``rowout`` arbitrates the output row bus. Hot responses go first and need no credit. Staged responses and write-backs each have their own credit pool.
- ``config`` holds ``SLICE_CFG`` and ``SLICE_STATS``.

Top data flow
~~~~~~~~~~~~~

The top's own logic lies in a strip along the south edge, under the four slices. The top microarchitecture gives its detail.

- ``lookup_in`` registers ``pu_lk``, and ``config_decode`` takes configuration packets out of the lookup stream in order.
- ``router`` selects the slice by hash, holds per-slice credits, and dispatches at most one lookup per cycle (the oldest whose slice holds a credit, and only when its response has a place) onto a shared lookup bus. Deltas go onto a shared delta bus.
- ``slice_port``, one under each slice, takes the slice's lookups, deltas and fills off the shared buses into registers, and puts the slice's output rows and fetch requests onto the response, write-back and request buses. A fill goes ahead of a delta.
- ``response_merge`` drives ``pu_rsp`` from the response bus and from cold fills.
- ``fetch`` merges requests and write-backs into one fabric request stream, allocates the fetch context and holds the ``fab_req`` credits. A write enters the stream in the same cycle as its data enters the write-back FIFO, and the slice's write-back credit is returned then.
- ``fill`` reads the fill FIFO and the fetch context (fills return in request order) and delivers each fill either to the merge as a cold response or to a slice as a promotion fill.
- ``writeback`` sends each write or accumulate on ``fab_req`` and ``fab_wb`` in the same ``fclk`` cycle, and only when both credits are held.

Hot-hit pipeline
----------------

A hot hit has a fixed latency from dispatch and never stalls, because the router dispatches only when the response has a place. The requirement allows 12 cycles port to port at ``LANES`` = 32, and we use 10. Cycle 1 ends at the edge that accepts the lookup, and the ``pu_rsp`` register is loaded 9 edges later, so ``pu_rsp_valid`` is first seen high at the 10th edge after acceptance, which is how the interface counts. The port's output-row register stands beside the slice pins, because a slice output has only 200 ps outside the slice, so the run along the strip to the merge falls in cycle 10, into the ``pu_rsp`` register.

=====  ============================================  =====  =========================
cycle  stage (register at the end of the cycle)      level  path class
=====  ============================================  =====  =========================
1      ``pu_lk`` input register                      top    input port to register
2      configuration decode, slice select, run       top    register to register
       along the strip, router output register
       in the slice port
3      slice input register                          slice  register to register
4      set hash, slot-map address into the macros    slice  register to macro
5      slot-map read, ID compare, hit-way register   slice  macro to register
6      hot-store address into the macros             slice  register to macro
7      hot-store read data register                  slice  macro to register
8      slice output register                         slice  register to register
9      output-row register in the slice port         top    input from the slice to register
10     run along the strip, ``pu_rsp`` output        top    register to register, then
       register                                             register to output port
11-12  reserve for wire stages found in placement    top
=====  ============================================  =====  =========================

The macros capture their address at the end of cycles 4 and 6, so their own input registers are those stages' registers.

The slice's share is cycles 3 to 8, so a hot hit leaves the slice output register exactly 5 edges after the slice input register takes the lookup. A stage added in placement moves the engine's latency from 10 toward 12, and the interface must then change with it.

Stage budget at 680 ps
~~~~~~~~~~~~~~~~~~~~~~

Every stage has 660 ps after the 20 ps setup uncertainty. The macros give their data 218 ps after the clock in the typical Liberty, which the 10% derate makes 240 ps, and need 50 ps of setup. A DFFHQNx1 flip-flop gives about 90 ps clock-to-Q at SS (RVT, 20 ps clock slew, about 3 fF), or 95 ps with the 5% derate, and needs at most about 25 ps of setup at ordinary slews. What is left for logic and wire:

=================================  ============  =============  ===================
path class                         launch (ps)   capture (ps)   left for logic (ps)
=================================  ============  =============  ===================
register to register               95            25             540
register to macro                  95            50             515
macro to register                  240           25             395
``pu_`` input port to register     270 outside   25             365
register to ``pu_`` output port    95            270 outside    295
``fab_`` input port to register    450 outside   25             407
register to ``fab_`` output port   95            450 outside    337
=================================  ============  =============  ===================

The ``fab_`` lines are on ``fclk``, with 909 ps and 27 ps of uncertainty.

The tight stages are the two that start at a macro. Cycle 5 holds the 41-bit ID compare of four ways and the hit-way encode, and cycle 7 the bank select of 512 bits, each in 395 ps. The sketch loop is also a macro-to-register stage (read, forward select, saturating increment), and its write back to the macro is a register-to-macro stage. Logic never goes from one macro straight into another, which would leave 370 ps.

Slice ports are registered on both sides, and each slice port of the top stands directly under its slice, so the wire across the boundary is short. Every slice input and output gets 200 ps outside the slice (the top register's clock-to-output or setup, up to 60 um of buffered wire, and 30 ps of skew between the levels), and the slice keeps 460 ps. The slice's views ask less than that of its lookup inputs: they are due 315 to 354 ps after the edge, so the top's lookup registers stand up to 150 um back from the pins, toward the lookup window (floorplan note, "Slice ports").

Hot-store bank budget
---------------------

Each accumulate reads a row from the hot store and writes it back, and the lanes finish one row every 32/``LANES`` cycles. The two banks give one access each per cycle, so per slice and cycle

    2 x accumulates + hot reads + tracker accesses <= 2,

with at most ``LANES``/32 accumulates. The tracker's accesses are one read per victim copy and one write per install, which are rare beside the others. Rates, in rows per cycle of one slice (1.47 G cycles/s):

==========  =======================  ==============================
``LANES``   burst (no lookups)       sustained (mixed traffic)
==========  =======================  ==============================
32          1.0, 1.47 G rows/s       0.75, 1.10 G rows/s
24          0.75                     0.75
16          0.5                      0.5
8           0.25, 368 M rows/s       0.25, 368 M rows/s
==========  =======================  ==============================

At 32 lanes the burst uses both banks in every cycle, with the read in one bank and the write in the other, so it needs deltas to both banks in the scheduler's window of four and no other access. We define mixed traffic as the slice taking hot hits at its highest lookup rate (one every other cycle, see "Slot-map port budget") with deltas spread over both banks. Hot reads then take half a bank access per cycle, and the banks allow 0.75 accumulates per cycle. Above 24 lanes the banks bound the sustained rate, and the lanes above that buy only burst rate. At 8 lanes the lanes bound every case. Note that ``pu_gd`` takes one delta per cycle for the whole engine, so at 8 lanes the four slices together match the port only when deltas spread evenly over them. The verification plan measures both rates at 32 and at 8 lanes.

The delta credits must keep up with the lanes. A slice has 4 delta credits, one per slot of its delta window, and at 8 lanes it issues a lane op every 4 cycles, so each credit must bring its next delta from the router to the lanes within 16 cycles. A credit therefore returns when its lane op issues and frees its window slot, and not when the result is written, which would add the lanes' 10 cycles from issue to write. The router's fence still needs every delta applied, so the slice holds back its last credit until its lane writes have landed (interface, section "Slice ports"). The loop is then 15 cycles (slice microarchitecture, section "Delta credits"), and the testbench's ``workload`` run measures 250 rows per 1,000 cycles for the burst and for mixed traffic at 8 lanes.

Slot-map port budget
--------------------

The slot-map macros are single-port, and a lookup reads all four ways in one cycle. The top never sends lookups to one slice at two consecutive edges, so at least every other slot-map cycle is free. The engine's rate of one lookup per cycle therefore needs requests spread so that no slice takes more than half of them. The free cycles serve:

- the write queue (count updates of hits, installs and invalidations of finished promotions),
- delta reads (every delta checks the slot map for its row's way),
- ageing.

When requests spread over the four slices, each slice takes a quarter of the engine's lookups and deltas, so lookups, queue writes and delta reads take at most 3/4 of the cycles and a quarter is left for installs and ageing. When lookups concentrate on one slice, every lookup can add a queue write and the free cycles are all taken. To keep deltas moving, delta reads and queue writes alternate in the free cycles whenever both wait. With lookups and deltas both saturating one slice, it then settles at one lookup, one queue write and one delta read every three cycles. Count updates to one way merge in the queue, so a single row looked up at full rate adds almost no queue writes.

The write queue must never overflow, and holding back ``lk_credit`` once the queue is full acts too late, because the lookups already granted credits still arrive. The queue therefore has a place reserved for every event that can write it before it can refuse:

- one entry for each of the slice's 4 lookup credits, held from the moment the credit is returned until the lookup's write is queued or found unnecessary,
- one entry for each staging entry in state arriving (at most 8, when every promotion has an invalid victim), since each ends in exactly one install or invalidation.

The queue has 12 entries (4 + 8) (design review, case S3). The slice returns a lookup credit, and starts a promotion fetch, only when it can reserve a free entry for it. With the queue drained, all four credits and all eight installs fit at once, so the threshold only binds while the queue is backed up.

Ageing
------

Without ageing the sketch fills up and promotion stops (design review, case S1). At one lookup per cycle spread over the slices, a slice takes about 367 M lookups/s, so each of the 1,024 counters of a sketch row gains about 359,000 a second on average and saturates at 65,535 after about 0.18 s. A saturated estimate never beats a saturated count, so from then on no row is promoted and the hot set is frozen.

With ``AGE_EN`` set, the slice halves every sketch counter and every slot-map count after every ``2^AGE_SHIFT`` lookups that it takes. The interface gives the exact rule and the register fields. The halving takes 128 read-and-write pairs on the single-port slot map (256 cycles), while the sketch macros halve their 128 words in parallel, so with the pipeline an ageing takes about 260 cycles. The slice withholds its lookup credits for that time.

==============================  ================================================
figure                          at the reset value ``AGE_SHIFT`` = 18
==============================  ================================================
interval                        262,144 lookups of the slice, 0.71 ms at 367 M lookups/s
throughput lost                 260 cycles per 1,048,576 (0.025%), or 0.05% at the slice's highest lookup rate
average counter before halving  512, after halving 256
saturation                      only for a counter that takes more than 1/8 of its slice's lookups
==============================  ================================================

A counter that gains g per interval settles between g and 2g, so with ``AGE_SHIFT`` at 14 or below no counter can saturate. Small values exist for testing and cost most of the throughput (at 4, 16 lookups per 260-cycle ageing). The reference model must age at the same point in the lookup stream.

Clocking
--------

=======  ===========  ========  ==================  ==================
clock    mode         period    setup uncertainty   hold uncertainty
=======  ===========  ========  ==================  ==================
clk      func         680 ps    20 ps               8 ps
fclk     func         909 ps    27 ps               8 ps
clk      shift        10 ns     20 ps               8 ps
fclk     shift        10 ns     27 ps               8 ps
=======  ===========  ========  ==================  ==================

- Setup is timed at SS (0.63 V, 100 C), hold at SS and at FF (0.77 V, 0 C), with parasitics extracted from the layout.
- Derates are 5% early and late on cells and nets, and 10% on the macros, which have a typical view only.
- ``pu_`` ports have 270 ps outside delay in and out (abutted, driven by BUFx2, 4 fF load). ``fab_`` ports have 450 ps (BUFx2, 10 fF).
- Slice ports have 200 ps outside delay (see "Stage budget at 680 ps").
- ``clk`` and ``fclk`` are asynchronous, and every path between them is a crossing (below). The reset inputs are asynchronous too and get the same bound into their synchronizers.
- ``scan_en`` and ``test_mode`` are held low by case analysis in ``func`` mode and high in ``shift`` mode. The scan paths have no logic, so in ``shift`` mode they matter for hold.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

=====================  ============  ==========================================================
crossing               direction     structure
=====================  ============  ==========================================================
fill FIFO              fclk to clk   8 regfile macros, Gray-coded pointers through two-flop synchronizers
write-back FIFO        clk to fclk   8 regfile macros, Gray-coded pointers
request FIFO           clk to fclk   flip-flop FIFO with Gray-coded pointers, for ``fab_req``
reset copies           both          ``ete_reset_sync`` in the far domain, see "Resets"
=====================  ============  ==========================================================

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of at most one core period (680 ps), with ``set_false_path -hold``. The bound keeps the skew between the bits of a Gray pointer under one period of either clock, so the far side never samples more than one changing bit. The macro FIFOs carry no combinational path between the clocks, because the macros register both ports.

Resets
------

What each reset does to traffic in flight is in the interface (section "Resets"). Both resets are asserted asynchronously and released by a synchronizer (``ete_reset_sync``) on the third edge of its clock. Each domain also takes a copy of the other domain's reset through a synchronizer of its own. The copy asserts at once, so one register in each domain clears its half of every crossing at the next edge of its clock. That is sooner than a pointer changed by the reset can pass a synchronizer, so a pointer cleared in one domain is never read as traffic in the other. While ``test_mode`` is high the resets are held inactive.

Fill credits are counted on the ``fclk`` side, outside the core reset, so a core reset alone returns a credit for every row that it clears from the fill FIFO or drops on arrival (design review, case S4).

The minimum length is 16 cycles of ``clk`` and 16 of ``fclk``. It must cover the longest chain from a reset pin to the last register that the reset clears, with both clocks running:

=====================================================================  =====  ======
chain                                                                  clk    fclk
=====================================================================  =====  ======
crossing halves, one register in each domain                           2      2
slices (top register, slice input and fan-out registers, clear edge)   4      0
=====================================================================  =====  ======

The engine itself needs 4 cycles of ``clk`` and 2 of ``fclk`` before every register that a reset clears has been cleared. The synchronizers hold their outputs for three edges after the release, so a shorter pulse would still reach these registers, but we do not rely on that. A reset that outlasts the chain has cleared everything before the release, so no logic that is still to be cleared can meet a transfer. We specify 16 cycles of each clock so that the slice reset, which runs along the strip to the far slice, can gain register stages in placement without a change to the interface, and so that the testbench sweeps every reset at one length that holds for every build. At speed the ``fclk`` count binds, 16 x 909 ps = 14.5 ns. The slices clear their sketch and slot map after the release, in about 130 cycles (128 words per macro in parallel), within the 300 cycles that the interface allows.

Floorplan
---------

The floorplan note gives the placement scripts and the macro and pin positions. The sizes follow.

Slice outline
~~~~~~~~~~~~~

The slice is about 1:2 tall, at 60% utilization counted as cells and macros over the core, with M1 to M6 and every pin on the south edge (M3 and M5). The macro sizes come from the kit's LEF.

==================  ======================  =====  ===========
macro               size (um)               count  area (um2)
==================  ======================  =====  ===========
sketch              8.36 x 33.6             8      2,247.2
slot map            16.72 x 21.6            4      1,444.6
hot store           16.72 x 84.0            8      11,235.8
**total**                                          **14,927.6**
==================  ======================  =====  ===========

This matches the plan's 14,928 um2. The outline is

    area = (14,928 + cell area) / 0.6,   width = sqrt(area / 2),   height = 2 x width.

==========================  ===========  ===============  ===============
cell area                   area (um2)   outline (um)     macro share
==========================  ===========  ===============  ===============
plan estimate, 8,900 um2    39,713       140.9 x 281.8    38%
trial synthesis, 9,559 um2  40,812       150.6 x 271.1    37%
==========================  ===========  ===============  ===============

The second line is the first synthesis of the complete slice at ``LANES`` = 8 (63,852 cells), with the outline taken at 1:1.8 as "Aspect ratio of the top" explains. The core is 150.55 x 271.08 um and the die 152.71 x 273.24 um (run S05 of the runs table).

- The hot store is the middle band, two rows of four macros, 168 um tall. Macros face each other in pairs across two lane channels of about 30 um, so the band is 4 x 16.72 + 2 x 30 = 126.9 um wide. At 140.9 um that leaves 14 um for halos at the edges and between the pairs.
- The sketch macros (eight of 8.36 x 33.6 um) and the slot-map macros (four of 16.72 x 21.6 um) stand in the north band with hash, sketch, slot-map and tracker control between them. Each group is 66.9 um wide in one row.
- The south band holds the port registers, the row buses and the staging buffer. With the hot store at 168 um, the north and south bands share 114 um of height.
- The slice has 1,374 pins by the interface's widths (1,274 without clock, reset and scan), 9.8 per um of the south edge, against 27.8 tracks per um on M3 and 20.8 on M5.

Top strip
~~~~~~~~~

The shared buses run east and west along the strip, so their tracks are on the horizontal layers. We read the pitches and directions from the kit's technology LEF and the platform's track setup:

=====  ==========  =========  ====================================================
layer  direction   pitch      tracks per um of strip height
=====  ==========  =========  ====================================================
M2     horizontal  0.036 um   7 per 0.27 um cell row, one of them on the supply rail, so 22.2
M4     horizontal  0.048 um   20.8
M6     horizontal  0.064 um   15.6
=====  ==========  =========  ====================================================

M1, M3, M5 and M7 are vertical, and M8 and M9 (0.080 um) carry the supply mesh. The three layers give 58.7 tracks per um, or 4,108 in 70 um, as in the plan. The platform's global router keeps back 25% of every layer, which leaves 44.0 per um.

The wires at the middle of the strip, from the interface's port widths, with a valid bit and a 2-bit slice number on every bus:

==========  =============================================  =====  ====
bus         fields                                         wires  plan
==========  =============================================  =====  ====
lookup      valid, cfg, ID 48, tag 12, slice 2             64     63
delta       valid, ID 48, data 512, slice 2                563    560
fill        valid, context 16, data 512, slice 2           531    530
response    valid, kind 2, tag 12, data 512, slice 2       529    527
write-back  valid, kind 2, ID 48, data 512, slice 2        565    580
request     valid, ID 48, context 16, slice 2              67     66
credits     returns that cross the middle, about           10     none
**total**                                                  2,329  2,326
==========  =============================================  =====  ====

The total agrees with the plan's 2,330. The write-back bus is 15 wires narrower than the plan's, because a write uses only 48 of the 64 ``ro_meta`` bits, and the other buses differ by one to three wires for the slice number. The top microarchitecture fixes the exact bus formats.

The buses alone fill 53 um of strip height if they may take every track left after the router's reserve. We keep a quarter of those tracks for the strip's own logic and for the taps to each slice port, so the first strip height is 2,329 / (0.75 x 44.0) = 70.6 um, rounded up to 267 cell rows, 72.1 um. If the router keeps the long buses off M2, which also carries the cells' pin access, M4 and M6 give 27.3 tracks per um after the reserve, and the buses need 85 um. The global-routing trial of the top decides between the two, and fixes the strip before the die is fixed. The FIFO macros (8.36 x 28.0 um) and the fetch-context macros (16.72 x 42.0 um) stand along the south edge in the east half, where fewer buses pass, and block M1 to M4 above them.

The trial decided against 72 um. At a 75.06 um strip the global router needed 93%, 96% and 109% of the capacity of M2, M4 and M6, with 808,000 gcell edges of overflow (run T03). At 99.90 um (370 rows), with the memories centred in the east half, overflow fell to 126,000 and no gcell was above 1.5 times its capacity (run T12R), and M6 fell to 76%. The strip was set at 99.90 um. With the complete top and its clock tree that still overflowed (runs T22G and T24), and the strip is now 123.66 um (458 rows), where the top routes (runs T26 and T26G, run record "Top global routing").

Aspect ratio of the top
~~~~~~~~~~~~~~~~~~~~~~~

The four slices stand in a row along the north edge, in the same orientation, with 10 um channels, and the strip lies under them. The widths leave out the margins at the die edge.

============  ===============  ===============  =============  ===========================
slice ratio   slice (um)       top (um)         top ratio      north and south slice bands
============  ===============  ===============  =============  ===========================
1:2           140.9 x 281.8    593.7 x 353.9    1.68:1         113.8 um
1:1.8         148.5 x 267.4    624.1 x 339.5    1.84:1         99.4 um
1:1.6         157.5 x 252.1    660.2 x 324.2    2.04:1         84.1 um
============  ===============  ===============  =============  ===========================

With 1:2 slices the top is about 1.7:1 against the requirement's 2:1. Both ratios are approximate in the requirement. We trade the slice toward 1:1.8 if the slice floorplan still fits the north and south bands in 99 um without overflow, and stop there, since 1:1.6 would move the slice as far from 1:2 as the top is now from 2:1. The 99.90 um strip made the top 1.51:1 with 1:2 slices, so the slice went to 1:1.8. The top die was 638.93 x 375.30 um, 1.70:1 (runs T09 to T13), and with the strip at 123.66 um it is 638.93 x 399.06 um, 1.60:1 (run T26).

Aspect ratio tolerance
~~~~~~~~~~~~~~~~~~~~~~

The requirement gives both outlines as "about" a ratio: the slice about 1:2 (tall), the top about 2:1 (wide). We read "about" as within 10% of the stated ratio, the usual reading, so the floorplan check holds the slice's die to a height over width of 1.8 to 2.2 and the top's die to a width over height of 1.8 to 2.2. The check measures the die, margins included.

- The slice's die is 152.71 x 273.24 um, 1:1.789, 10.5% below 1:2. Its core was taken at 1:1.8 (150.55 x 271.08 um, 1:1.801) by the trade above; the die's 1.08 um margins on each side bring the die under 1:1.8. A core 1.6 um taller would put the die at 1:1.8.
- The top's die is 638.93 x 399.06 um, 1.60:1, 20% below 2:1. The table above shows why: four slices of about 1:2 in a row leave a top near 1.7:1 with a 99 um strip, and the strip that routes is 123.66 um. A 2:1 top needs slices near 1:1.6 and a strip under about 84 um.

Both misses stand in the pending list with these causes.

Power
-----

- The slice has its own grid up to M6, with block pins on M6. The top drops onto them from M7, under an M8/M9 mesh fed at the bump points, which sign-off takes as the supply sources.
- Static IR drop is at most 3% per rail, shared as 1% inside a slice and 2% at the top, because the drops add. Power and drop are judged at SS (0.63 V, 100 C), where that is 6.3 mV and 12.6 mV.
- Macro power for the IR analysis is 3 mW per ``fakeram_256x128`` and 1.5 mW per other macro. That is 42 mW per slice (8 x 3 + 12 x 1.5) and 27 mW for the top's 18 macros, before the cells.
- At the top, each slice's supply pins must carry that slice's full power, macros and cells, from its own sign-off run. The top's IR analysis fails when a slice has no such run (design review, case S2).

Test
----

- Both levels have full scan, with chains of at most 350 flops and one clock domain per chain.
- The interface gives 128 top chains and 48 per slice, 320 in all. That allows 44,800 scan flops at the top and 16,800 in a slice. A shift load takes 350 cycles, 3.5 us at 100 MHz.
- The plan gave the top 32 chains. The first synthesis of the top gave 34,670 flops, mostly the row registers of the four slice ports and the response buffer, which needs at least 100 chains of 350, so we raised the top's count to 128 (design review, case L5).
- Each slice's chains run to top ports at the nearer end of the south edge (slices 0 and 1 west, 2 and 3 east), to keep the test wiring out of the middle of the strip.
- ``scan_en`` is distributed through a buffer tree in each level and timed in ``shift`` mode.
- Clock gates take their test enable from ``test_mode``.
- Resets are held inactive while ``test_mode`` is high, so the reset synchronizers do not clear the chains during shift.

Sizing
------

``LANES`` is set after the first synthesis, within 8 to 32, to bring the whole engine nearest 300,000 placed cells. The plan's estimate at 32 lanes was 65,000 cells per slice and 40,000 for the top's own logic, 300,000 in all, and 8 lanes were expected to save about 40% of a slice.

The first synthesis (slow corner, registers kept, 680 ps) gave these counts:

==================================  ==========  ==========  ==========
figure                              32 lanes    16 lanes    8 lanes
==================================  ==========  ==========  ==========
cells per slice                     75,971      68,163      64,185
registers per slice                 17,590      15,860      15,016
cells of the top's own logic        60,795      60,795      60,795
engine, synthesized                 364,679     333,447     317,535
==================================  ==========  ==========  ==========

The lanes are a smaller share of the slice than the plan assumed, because the staging buffer, the pipeline registers and the slot-map and tracker tables do not scale with ``LANES``, so 8 lanes save 16% of the slice's cells, not 40%. Every choice lies above 300,000 before placement adds buffers and the clock tree, and 8 lanes come nearest, so ``LANES`` is 8. At 8 lanes each slice moves a row every 4 cycles, and the slice's 15,016 registers fit its 48 scan chains at 313 each.

Placed size
~~~~~~~~~~~

The planned size of about 300,000 placed cells was an estimate before synthesis, and the design does not come near it. At ``LANES`` = 8 synthesis gives 330,447 cells (62,059 per slice and 82,211 at the top), and the routed layout of run T46 holds 471,726 (80,163 per slice and 151,074 at the top, without fill and tap cells). We correct the planned size to about 470,000 placed cells at ``LANES`` = 8, derived by class from the breakdown of T46 (run record "Placed cells by class and step"):

==========================================  ========  ========  ==========
class                                       slice     top       engine
==========================================  ========  ========  ==========
synthesized flops                           15,628    40,231    102,743
synthesized logic, inverters, clock gates   43,607    34,871    209,299
buffers kept from timing-driven placement   7,999     35,444    67,440
setup repair (buffers and rebuilt logic)    5,269     17,678    38,754
hold buffers                                5,529     9,169     31,285
limit repair and tie cells                  397       6,977     8,565
port buffers                                1,174     4,081     8,777
clock tree and clock balance                560       2,623     4,863
**placed**                                  80,163    151,074   471,726
==========================================  ========  ========  ==========

The synthesized rows are what the function needs at ``LANES`` = 8 and already exceed 300,000. The rows below them are what timing, slew and hold ask of the layout: 29% more cells in the slice and 84% at the top, where the strip's buses run up to 640 um between the slice ports, the router, the merge and the fabric logic. Three attempts at the largest added classes (placement's buffers, hold repair by delay cells, and both) either saved under 2% and missed timing in the new draw, or left the strip unroutable (same run record, "Attempts to lower the count"). The cell count stays open against the requirement's 300,000.

Revision B
----------

After the slice signs off, revision B promotes a cold row only when its estimate is above the victim's count plus ``MARGIN``, a 4-bit field in ``SLICE_CFG[7:4]``. Its reset value is 2, so revision B's ``SLICE_CFG`` resets to 0x0012_0023. In revision A the field reads zero and ignores writes. Both revisions ship.

- The change is a script on the routed slice. It may add or resize at most 150 cells and move at most 400. Macros, pins, power grid and clock tree are frozen, and the new flops go on existing clock leaves and scan chains.
- The field's bits already reach the slice in the configuration packet's write data on ``lk_id``, so no pin changes.
- The compare is registered on both sides. In revision A we keep about 150 ps of slack on it for the margin adder (a 16-bit count plus a 4-bit margin, compared in 17 bits).
- The compare sits beside the sketch macros, in a region kept below the slice's average density, so the new cells can be placed without moving more than the limit allows.
- The routed revision B is proved equivalent to the patched RTL, and both levels sign off again.
