Interface of the engine and the slice
=====================================

Sabhal-ETE (``ete_engine``) sits between one pooling unit and one fabric adapter of the HBM stack. It answers row lookups, adds gradient deltas into rows, and keeps the rows that are looked up most often in its four slices (``ete_slice``). This note gives what is seen at the ports and registers of both levels. Field positions and constants are also in ``rtl/common/ete_pkg.sv``, which the RTL and the testbench share.

Conventions
-----------

- Every bus is least significant bit first. A row is 512 bits, 32 BF16 values, element ``i`` in bits ``[16i+15:16i]``.
- A valid/ready transfer happens at a rising edge where both are high. Valid, once high, stays high with its payload until the transfer.
- A credit port carries one-cycle pulses, one pulse per credit. After its reset the receiver of a credited bus holds zero credits, and the sender of the credits grants every credit it has by pulses. Credits are never taken back.
- Times in cycles count rising edges of the named clock.

Engine ports
------------

All ports are on the south edge, west to east in this order. The pooling-unit ports are timed on ``clk`` and the fabric ports on ``fclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``pu_lk_valid``, ``pu_lk_ready``
     - in, out
     - 1
     - clk
     - lookup handshake
   * - ``pu_lk_cfg``
     - in
     - 1
     - clk
     - the beat is a configuration packet
   * - ``pu_lk_id``
     - in
     - 48
     - clk
     - row ID, or the packet body
   * - ``pu_lk_tag``
     - in
     - 12
     - clk
     - returned with the response
   * - ``pu_gd_valid``, ``pu_gd_ready``
     - in, out
     - 1
     - clk
     - gradient delta handshake
   * - ``pu_gd_id``
     - in
     - 48
     - clk
     - row ID of the delta
   * - ``pu_gd_data``
     - in
     - 512
     - clk
     - 32 BF16 deltas
   * - ``pu_rsp_valid``, ``pu_rsp_ready``
     - out, in
     - 1
     - clk
     - response handshake
   * - ``pu_rsp_kind``
     - out
     - 2
     - clk
     - 0 hot, 1 staged, 2 cold, 3 configuration
   * - ``pu_rsp_tag``
     - out
     - 12
     - clk
     - tag of the lookup or packet
   * - ``pu_rsp_data``
     - out
     - 512
     - clk
     - the row, or a register value in bits [31:0] with the rest zero
   * - ``fab_fill_valid``
     - in
     - 1
     - fclk
     - a fill row, one per read, in read order
   * - ``fab_fill_data``
     - in
     - 512
     - fclk
     - the row
   * - ``fab_fill_credit``
     - out
     - 1
     - fclk
     - one row of space in the fill FIFO
   * - ``fab_wb_valid``
     - out
     - 1
     - fclk
     - data of a write or accumulate
   * - ``fab_wb_data``
     - out
     - 512
     - fclk
     - the row or the 32 deltas
   * - ``fab_wb_credit``
     - in
     - 1
     - fclk
     - one write-data slot in the adapter
   * - ``fab_req_valid``
     - out
     - 1
     - fclk
     - a fabric request
   * - ``fab_req_data``
     - out
     - 64
     - fclk
     - the request (see below)
   * - ``fab_req_credit``
     - in
     - 1
     - fclk
     - one request slot in the adapter
   * - ``clk``, ``fclk``
     - in
     - 1
     -
     - core clock 1.47 GHz, fabric clock 1.1 GHz, asynchronous to each other
   * - ``rst_n``, ``frst_n``
     - in
     - 1
     -
     - core and fabric resets, active low, asserted asynchronously
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 320
     -
     - scan chains: 128 of the top, then 48 of each slice, slice 0 first

Lookups
-------

A beat with ``pu_lk_cfg`` low is a lookup of row ``pu_lk_id``. Every accepted beat, lookup or configuration packet, gets exactly one response with its tag. Responses may leave in a different order from the lookups. The engine does not read the tags, so the pooling unit may reuse a tag once its response has arrived.

The response kind says where the row came from:

.. list-table::
   :header-rows: 1

   * - kind
     - source
     - latency
   * - hot (0)
     - the hot store of the slice
     - 10 cycles from acceptance to ``pu_rsp_valid``, plus the cycles that the lookup waits for dispatch, when ``pu_rsp_ready`` has been high
   * - staged (1)
     - the staging buffer of the slice (a row leaving, or a promoted row that has arrived)
     - not bounded
   * - cold (2)
     - a fill from the fabric
     - not bounded

The hot-hit latency target is 12 cycles port to port. Counted as the number of ``clk`` edges from the edge that accepts the lookup to the first edge at which ``pu_rsp_valid`` is high with its tag, the design gives 10 (see the specification, section "Hot-hit pipeline") to a lookup that is dispatched in the cycle after its acceptance. A lookup waits one cycle for each of these:

- the lookup dispatched in the cycle before went to the same slice, which never takes lookups at two consecutive edges,
- an older lookup in the window is dispatched first,
- the cycle is left free for a staged or cold response,
- the lookup's slice holds no lookup credit, as while it clears its memories after reset, while it ages its counts (about 260 cycles), while its slot-map write queue has no free place, and while all 4 of its credits are held by misses waiting in the slice (for a promotion fill, a row in transit, a fetch credit or a staged-response credit).

``pu_lk_ready`` is high in a cycle only when, after the edge that starts the cycle, the engine holds at most one lookup or packet that has not been dispatched, that beat is not a configuration packet, and, if it was held before that edge, its slice did not take the dispatch at that edge. It is also low while the response buffer has no room for the lookups in flight. An accepted lookup whose slice holds a lookup credit in every cycle of its wait is therefore dispatched at most 2 cycles late, and its hot response comes 10 to 12 cycles after acceptance when ``pu_rsp_ready`` has been high. No lookup is accepted at the edge after a configuration packet's.

- Lookups to different slices in consecutive beats are accepted one per cycle and take exactly 10 cycles when no staged or cold response is pending.
- Lookups offered every cycle to one slice are accepted every other cycle and take 10, then 11 and 12 in turn.
- While a lookup waits for a slice without credit, the engine accepts at most one lookup every other cycle.

Back-pressure on ``pu_rsp_ready`` stops acceptance and never stalls a lookup in flight.

Configuration packets
---------------------

A configuration packet uses the lookup beat. It is ordered with the lookups around it: lookups accepted before it use the old register values and lookups accepted after it use the new ones. It is also a fence for deltas (see "Ordering of lookups and deltas").

.. list-table::
   :header-rows: 1

   * - bits of ``pu_lk_id``
     - field
   * - 47
     - 1 write, 0 read
   * - 46:44
     - target: 0 to 3 slice, 4 engine, 5 to 7 none
   * - 43:40
     - register address
   * - 39:32
     - reserved, zero
   * - 31:0
     - write data

The response has kind 3, the packet's tag, and in ``pu_rsp_data[31:0]`` the register's value after the packet (for a write, the value now held, with reserved bits as zero). A packet to no target, or to an address that has no register, reads zero and writes nothing.

Registers
---------

Engine registers (target 4):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0
     - ``ENGINE_INFO``
     - read
     - 0x4554_0420 at 32 lanes
     - [7:0] ``LANES``, [15:8] slices (4), [31:16] 0x4554
   * - 1
     - ``FABRIC_STATUS``
     - read, write clears
     - 0
     - [15:0] writes and accumulates lost to a fabric reset, [31:16] reads sent again after a fabric reset, both saturating

Slice registers (targets 0 to 3):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0
     - ``SLICE_CFG``
     - read, write
     - 0x0012_0003
     - [0] ``PROMOTE_EN``, [1] ``AGE_EN``, [7:4] ``MARGIN`` (reserved, reads zero), [20:16] ``AGE_SHIFT``, others reserved
   * - 1
     - ``SLICE_STATS``
     - read, write clears
     - 0
     - [15:0] promotions installed, [31:16] promotions abandoned, both saturating

``MARGIN`` belongs to revision B, where its reset value is 2, so ``SLICE_CFG`` resets to 0x0012_0023, and a promotion needs an estimate above the victim's count plus the margin. In revision A the field reads zero and ignores writes. In revision B:

- A write sets every field of ``SLICE_CFG``, the margin too. Software written for revision A that writes 0x0012_0003 sets the margin to 0, so it must read the register first, or write the margin it wants.
- A lookup takes the margin, with ``PROMOTE_EN``, when it enters the slice's wait table. A write that lands while its decision is pending does not change that decision, and lookups after the write use the new margin.
- A row that goes into an invalid way is promoted without the compare, as in revision A.

In both revisions a miss is decided on its set's counts as they stand when the slice reads the set for that decision, which can be many cycles after the miss. Those counts may include the count updates of hits of the set accepted after the miss, and may lack those of hits accepted shortly before it, so that order is free.

A way's count is the promoting lookup's estimate, halved if the slice ages before the install, and then the estimate of each later hit. A hit that finds its row installed while the row's slot-map write still waits in the queue (as the first lookups after an ageing that held the install can) leaves the count as it is.

With ``AGE_EN`` set, a slice ages its counts after every ``2^AGE_SHIFT`` lookups that it takes (``AGE_SHIFT`` from 4 to 24, smaller values read as 4, larger as 24). Ageing halves every sketch counter and every slot-map count of the slice (a right shift by one). It happens between two lookups of the slice: every lookup before the ageing point sees and updates the old counts, and every lookup after it sees the halved ones. The ageing waits until every lookup taken before it has been decided, so a miss that waits for a fetch credit delays it. The slice withholds its lookup credits from the ageing point until it has aged, about 260 cycles after the ageing starts.

The slice counts the lookups it takes whether ``AGE_EN`` is set or not, and the count restarts at reset and at each ageing. With ``AGE_EN`` set the slice ages once the count has reached ``2^AGE_SHIFT`` and the credits already out have been used, also when the count had passed it before ``AGE_EN`` or a lower ``AGE_SHIFT`` was written.

Hash constants
--------------

Every row ID is hashed to the slice that owns the row (slice select, 2 bits), to the row's slot-map set in that slice (7 bits) and to its four sketch indices (10 bits each, index r for sketch row r). Bit k of each hash is the parity of the row ID ANDed with constant k of that hash. A row whose slice select is s belongs to slice s, which configuration packets address as target s.

The table is generated from ``rtl/common/ete_pkg.sv`` by ``python3 scripts/hash_table.py rtl/common/ete_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - bit
     - slice select
     - set
     - sketch index 0
     - sketch index 1
     - sketch index 2
     - sketch index 3
   * - 0
     - ``0x9d15_b09a_6289``
     - ``0xa82c_d3f9_fb01``
     - ``0x5aa6_be6b_11e6``
     - ``0x6b3a_6772_af28``
     - ``0x9ad5_cb80_a3ad``
     - ``0x5ebe_1c99_1cc6``
   * - 1
     - ``0x06e8_4d32_4ecd``
     - ``0x92cd_3b96_e702``
     - ``0xe419_c7dd_8308``
     - ``0xd7ec_18d6_e34c``
     - ``0xc3bd_4a29_7d1c``
     - ``0x9a37_ca4e_e4a5``
   * - 2
     -
     - ``0x1ddd_42e6_2484``
     - ``0xcaf9_bc14_6620``
     - ``0x27f9_42dc_b784``
     - ``0x0367_b52a_aaaa``
     - ``0x2478_bb60_b1ff``
   * - 3
     -
     - ``0xad61_58f7_0a88``
     - ``0x38c1_15ee_bd55``
     - ``0xf36d_70c7_d302``
     - ``0x067f_c9a4_3faf``
     - ``0xc7d4_b069_b8bd``
   * - 4
     -
     - ``0xdc71_c918_a090``
     - ``0x8f80_d39c_09a9``
     - ``0xf859_e53f_80fd``
     - ``0xb3c0_0986_05fb``
     - ``0x1467_ef69_47ae``
   * - 5
     -
     - ``0x24c3_1122_e1a0``
     - ``0x0e05_1ac7_5788``
     - ``0x2d2b_0028_bb98``
     - ``0x0ec5_dece_9f98``
     - ``0x418f_f64b_8de9``
   * - 6
     -
     - ``0x57cf_7f9f_f840``
     - ``0x76b2_ca7a_c920``
     - ``0x3ccb_e355_f9c6``
     - ``0xdeea_8fc8_2ee0``
     - ``0x21ae_f14b_f354``
   * - 7
     -
     -
     - ``0xfbd0_a81b_453a``
     - ``0x95e1_3588_a4db``
     - ``0x1fa0_4f62_888e``
     - ``0x2ec3_abd3_46c8``
   * - 8
     -
     -
     - ``0x7beb_de3a_74e7``
     - ``0xaa8f_79df_1915``
     - ``0x842d_bd26_4875``
     - ``0x2c4e_d4e1_0bfd``
   * - 9
     -
     -
     - ``0xae70_46be_df23``
     - ``0x35c7_b587_a4cf``
     - ``0x587b_5d96_128d``
     - ``0xe65e_4e04_c7c2``

Gradient deltas
---------------

A delta beat adds its 32 BF16 values, element by element, into row ``pu_gd_id``, wherever the row is: the hot store, the staging buffer, or the fabric (as an accumulate command). The deltas of one row are applied in their order of acceptance, each rounded once, so every copy of a row holds the same bits as a sequential sum.

BF16 addition
-------------

- Inputs with a zero exponent field (zero and subnormal) are taken as zero of their sign.
- The sum is rounded to nearest, ties to even, as if the exponent range were unbounded. A rounded magnitude below 2^-126 becomes zero of the sign of the sum. A rounded magnitude of 2^128 or more becomes infinity of that sign.
- An exact sum of zero is +0, except that -0 plus -0 is -0.
- A NaN input, or infinities of opposite signs, give 0x7FC0. An infinity plus a finite value gives that infinity.

Ordering of lookups and deltas
------------------------------

A lookup's response holds its row after some prefix of the row's deltas, in acceptance order. The prefix contains every delta to the row that was accepted before the last configuration packet accepted before the lookup. Between two packets the ordering window is open: the prefix may end anywhere after that point, and may include deltas accepted after the lookup (a lookup that waits on a promotion fill sees the deltas that made the fill stale).

With no reset in between, a lookup accepted after a response of its row has left never shows a shorter prefix than that response.

A configuration packet is held at the router until every delta accepted before it has been applied to the hot store or the staging buffer, or placed in the fabric request stream as an accumulate. The router sees this when every slice has returned all its delta credits (see "Slice ports"). While a packet waits in the router, ``pu_gd_ready`` is low at every edge from the second after the packet's acceptance, and also at the first edge after the packet leaves. The pooling unit uses a configuration read as a fence between a training step's deltas and the next step's lookups.

Fabric requests, fills and write-backs
--------------------------------------

.. list-table::
   :header-rows: 1

   * - bits of ``fab_req_data``
     - field
   * - 63:62
     - opcode: 0 read, 1 write, 2 accumulate
   * - 61:54
     - fetch context number (reads), zero otherwise
   * - 53:48
     - reserved, zero
   * - 47:0
     - row ID

- Each request uses one ``fab_req_credit``. A write or an accumulate also uses one ``fab_wb_credit``, and its data leaves on ``fab_wb_data`` with ``fab_wb_valid`` in the same ``fclk`` cycle as the request. The engine sends it only when it holds both credits.
- The fabric executes requests in the order sent. A write replaces the row. An accumulate adds the 32 deltas into the row by the BF16 rules above.
- ``fab_req_credit`` and ``fab_wb_credit`` are granted by the adapter from the fourth ``fclk`` edge after ``frst_n`` rises, since the engine's fabric side leaves reset on the third edge and would lose an earlier pulse.
- Fills return in read order, one per read, with no tag. Each fill uses one fill credit. After ``frst_n`` rises the engine grants 64 fill credits, one per ``fclk`` cycle, and then one for each row that leaves the fill FIFO or is dropped.
- The fetch context holds 256 reads, so at most 256 reads are outstanding.
- Reads are numbered in order from 0 after each core reset, modulo 256. A read that the engine has begun to send at a core reset still leaves with its old number, and a read sent again after ``frst_n`` keeps its number.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the engine. Each must be held low for at least 16 cycles of ``clk`` and 16 cycles of ``fclk`` (16 x 909 ps = 14.5 ns at speed), with both clocks running. While ``test_mode`` is high the resets are held inactive inside the engine.

.. list-table::
   :header-rows: 1

   * - event
     - what it does to traffic in flight
   * - ``rst_n`` alone
     - Clears the core: lookups, responses and deltas in flight are lost, and the sketch, slot map and staging buffer are cleared, so every row is cold again. The fabric side of each crossing FIFO is cleared through a synchronized copy of the reset: write-back rows are dropped in whole pairs with their requests, stored fill rows are dropped and their credits returned, and fills of reads sent before the reset are counted and dropped as they arrive, with their credits returned. Fabric credits held by the engine are kept.
   * - ``frst_n`` alone
     - Resets the fabric side and, by the same reset, the fabric adapter, which discards its outstanding reads and its credits. The core side of each crossing FIFO is cleared through a synchronized copy of the reset. The engine sends again every read whose fill was not delivered, oldest first. Writes and accumulates still in the write-back FIFO are lost and counted in ``FABRIC_STATUS``. A write-back row leaves the FIFO's count a few cycles after its command has left on ``fab_req``, so the count may also include up to two commands sent in the last cycles before the reset, and never leaves out one that was lost. Those that the adapter had taken and not yet executed are lost too, and the engine cannot count them. Lookups, and deltas that have not yet entered the write-back FIFO, are not lost.
   * - both
     - Everything is cleared.

No port accepts a transfer while the logic behind it is in reset. ``pu_lk_ready`` and ``pu_gd_ready`` are low from the assertion of ``rst_n`` until the slices have cleared their memories, at most 300 ``clk`` cycles after ``rst_n`` rises. The engine sends nothing on ``fab_req`` and grants no fill credit while ``frst_n`` is low.

Slice ports
-----------

Every slice port is on the south edge and timed on ``clk``. Each input is registered inside the slice, each output leaves from a slice register, and every top net into a slice comes from a top register. There is no ready: each bus is governed by credits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``lk_valid``, ``lk_cfg``, ``lk_id``, ``lk_tag``
     - in
     - 1, 1, 48, 12
     - a lookup or configuration packet for this slice
   * - ``lk_credit``
     - out
     - 1
     - one lookup slot
   * - ``ri_valid``, ``ri_kind``, ``ri_meta``, ``ri_data``
     - in
     - 1, 2, 48, 512
     - input row: a delta (kind 0, meta = row ID) or a promotion fill (kind 1, meta[15:0] = the request's context)
   * - ``ri_credit``
     - out
     - 1
     - one delta slot (fills need no credit and are always taken)
   * - ``ro_valid``, ``ro_kind``, ``ro_meta``, ``ro_data``
     - out
     - 1, 2, 64, 512
     - output row: a response (kind 0, meta[13:12] response kind, meta[11:0] tag), a write (kind 1) or an accumulate (kind 2), meta[47:0] = row ID
   * - ``ro_rsp_credit``, ``ro_wb_credit``
     - in
     - 1, 1
     - one staged-response slot, one write-back slot
   * - ``rq_valid``, ``rq_id``, ``rq_ctx``
     - out
     - 1, 48, 16
     - fetch request: ``rq_ctx[15]`` set for a promotion fill, which returns on ``ri``; clear for a cold read, whose fill is the response with tag ``rq_ctx[11:0]``
   * - ``rq_credit``
     - in
     - 1
     - one request slot
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the core reset from a top register (synchronous)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 48, 48
     - scan

Slice timing:

- Lookups and configuration packets are taken when ``lk_valid`` is high at an edge. The top never sends them to one slice at two consecutive edges. A hot hit or a configuration packet to the slice gives its response (``ro_kind`` 0, kind hot or configuration) from the output register exactly 5 edges later, with no credit, since the router reserved its place. A miss gives nothing then, and is answered later by a staged response or by a cold request. A row that is already installed in the hot store while its slot-map write still waits in the queue is a hot hit, with the same 5 edges.
- A staged response uses one ``ro_rsp_credit``, a write or accumulate one ``ro_wb_credit``. The top returns a write-back credit one cycle after the command enters the fabric request stream, which tells the slice that the write is placed, and a request credit one cycle after the request leaves its port queue. Hot responses go first on ``ro``.
- Fills go ahead of deltas on ``ri``. A slice takes a fill at any edge.
- A delta gives its ``ri_credit`` back as soon as it has left the delta window: when its lane op issues into the lanes, or, for a delta sent only as an accumulate, when the top reports the accumulate placed. The slice holds back the last delta credit that it holds until every lane write of a delta has reached the hot store or the staging buffer. When the top holds all 4 delta credits of a slice, every delta sent to that slice has therefore been applied or placed, which is what the router's fence waits for (see "Ordering of lookups and deltas").
- After ``rst_n`` the slice clears its sketch and slot map and then grants its credits: 4 lookup credits and 4 delta credits. The top grants 4 staged-response, 4 write-back and 4 request credits after its own reset.

Memories
--------

Each macro stands behind a wrapper (``ete_sram_*``) and has a model of our own in ``model/sram/``. A read of an address that is written in the same cycle returns unknown bits in the models (X in four-state simulation, whatever the simulator makes of X in two-state), and the design never uses such a read. With the enable low the read data is unknown.
