Top placement (T01 to T10)
==========================

The top was first placed while the slice RTL was still an empty shell, with the slice's views
written from an empty floorplan of the planned outline. That run made the mechanics work:
synthesis with the slice as a black box, the floorplan, scan swap and stitch, placement, the
placed DEF and the early sign-off run. Later runs took the slice's views from its own placed
database.

First placement and scan (T01)
------------------------------

Synthesis gave 60,795 cells, of which 34,670 were registers, 22,912 of them in the four slice
ports and 5,824 in the response merge. The interface then gave the top 32 scan chains, so the
stitch made chains of up to 1,297 flops::

    [WARNING FLW-0023] 33378 flops on clk do not fit 26 chains of 350.
    FAIL     floorplan/ete_engine/chain_length: longest chain 1297 flops, shortest 213 (at most 350)

The interface was changed to 128 top chains. We split them as 120 chains on ``clk`` and 8 on
``fclk``, from about 33,700 and 1,300 flops, which gives about 281 and 160 flops to a chain.

Early sign-off (T02)
--------------------

``signoff run signoff/ete_engine.toml --early`` first failed its SDC items, because the scan
ports had no budget in the configuration and the shift mode had none for any port::

    fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 215 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: fab_fill_data[0], ... and 1360 more: no [[timing.port]] gives input_ns

The configuration now gives the scan ports 10 ps outside the engine in functional mode, where
the tester is idle, and every port 3 ns in shift mode. A first try with 0 ps was refused (``max
above 0``).

Timing after placement
----------------------

Slow corner, ideal clocks, placement parasitics, functional constraints with ``scan_en`` held
low (``make ete_engine-timing``). Recovery paths and bounded crossings count for the clock that
captures them.

=====  ===============================================  ==========  ===========  ============  ========
run    change                                           clk (ps)    fclk (ps)    TNS (ps)      hold
=====  ===============================================  ==========  ===========  ============  ========
T01    first placement, no setup repair                 -470.8      +70.9        -603,613      -8.5
T02    port budgets by interface                        -595.4      -263.1       -1,258,888    -2.9
T04    slice views from S02, setup repair after         -363.0      -211.9       -100,801      -3.4
       placement, channel blockages, 128 chains
T06    whole slice ports in bands under their slices    -768.9      +76.3        -1,601,202    -8.3
T07    only the registers on slice pins fenced          -721.1      +106.0       -522,587      -9.8
T08    no fence, same views and RTL as T07              -294.3      +26.7        -84,448       +10.3
T09    99.90 um strip, 1:1.8 slices                     -415.3      +144.2       -624,870      +21.6
T10    cell bar set again for the setup repair          -270.3      +114.0       -34,519       -3.2
=====  ===============================================  ==========  ===========  ============  ========

The RTL of both levels changed between most of these runs, so only T07 and T08, which share
their synthesis and slice views, compare one change alone.

The TNS of T02 is that of the path groups alone, the later ones count every failing endpoint.

In T04 the worst paths were:

- ``u_slice_3/ro_data[82]`` into ``g_port[3].u_port.ro_data_q[82]`` (-363 ps). The capture
  register was placed far from the slice pin, and 25 buffers carried the bit along the strip.
- ``pu_rsp_ready`` into ``u_response_merge.out_row_q[*]`` (-237 ps). The ready input loads all
  512 bits of the response register within the 365 ps that the port budget leaves.
- ``rst_n`` into the recovery check of ``u_resets.u_core_reset_in_fabric`` (-212 ps). The pin
  stood at the west end of the edge and the synchronizer in the east half.

We moved ``clk``, ``rst_n``, ``frst_n`` and ``fclk`` to the middle of the south edge, and held
the registers on each slice's pins in a band directly under their slice.

A first form of that fence took the whole slice port into a band (T05). It failed at global
placement, because four bands across the strip left the other cells no room::

    [ERROR GPL-0301] Utilization 465.291 % exceeds 100% in region top-level.

The second form held the whole port in a band sized for it (T06), and made timing worse, at
-768.9 ps on ``clk``: each port's own logic then lay under its slice, far from the write-back
path into ``u_fetch`` and the response buffer in the middle. The fence now takes only the
registers whose data pin or output meets a slice pin.

Delay cells as buffers (T09 to T10)
-----------------------------------

T09's worst path ran from ``g_port[1].u_port.staged_grant_q`` to the response buffer through four
``HB1xp67`` delay cells of about 115 ps each, named ``load_slew*``. The placed top held 17,263 of
them. The platform bars ``*xp*`` cells, and the flow's resize step sets that bar, but its detailed
placement step reads the database without it, and the setup repair that the project adds there
took them. ``flow/place_repair.tcl`` now sets the bar again. In T10 no delay cell is left, and
the top's TNS fell from -624,870 to -34,519 ps. T10's paths are in the run record "Timing after
placement".
