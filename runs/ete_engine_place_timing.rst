Timing after placement (S06 to S08, T10 to T13)
===============================================

These are the figures of the CI run at 08:30 UTC (``make ci``), with the slice at ``LANES`` = 8
and 1:1.8, and the top at its 99.90 um strip. Timing is at the slow corner (SS, 0.63 V, 100 C)
with the 5% and 10% derates, ideal clocks and placement parasitics, from the functional
constraints with ``scan_en`` held low (``make ete_slice-timing``, ``make ete_engine-timing``).
The top reads the slice through the slice's slow-corner timing view, written from its placed
database, so paths inside a slice are not in the top's figures. Clock trees, hold repair and
routing come later and will move every figure.

=========  ======  ==========  ==========  ==========  ==========  =============
level      run     clock       WNS (ps)    TNS (ps)    failing     hold (ps)
=========  ======  ==========  ==========  ==========  ==========  =============
slice      S06     ``clk``     +6.7        0           0           +3.6
top        T10     ``clk``     -270.3      -34,519     846         -3.2
top        T10     ``fclk``    +114.0      0           0
top        T11     ``clk``     -200.5      -54,005     1,242       -3.2
top        T11     ``fclk``    +83.5       0           0
slice      S08     ``clk``     +11.6       0           0           +3.4
top        T13     ``clk``     -185.1      -78,348     1,561       +12.5
top        T13     ``fclk``    +80.8       0           0
top        T14     ``clk``     -159.6      -7,072      161         -4.0
top        T14     ``fclk``    +82.7       0           0
=========  ======  ==========  ==========  ==========  ==========  =============

T14 is the CI run at 10:26 on a clean clone, after the top's RTL took a register stage on each
port's side of the write-back and request buses, copies of the merge's read pointer per port and a
crossing reset register per unit. TNS fell from -78.3 ns to -7.1 ns and the failing endpoints from
1,561 to 161, and the fetch's stream register now has +71 ps. The worst paths left are all slice
pins into the slice-port capture registers (``ro_data``, ``ro_meta``, ``rq_ctx``, -159.6 ps), which
have no logic in front of them: the placer puts the registers up to 60 um from the pins and the
repair chains about 14 buffers along the way. The merge's buffer count into ``out_row_q`` is at
-40.7 ps. Placing each capture register beside its pin is the next floorplan change to try.

T13 is the CI run at 09:25, the last one, with the memories of the top centred in the east half
and the slice's scan ports given the slice-port budget. Its worst paths: the slice pin
``u_slice_3/ro_data[247]`` into ``g_port[3].u_port.ro_data_q`` (-185.1 ps), the slice ports' read
selects and grants into ``u_fetch.stream_id_q`` (-177 to -153 ps), and the staged rows'
read select ``g_port[3].u_port.u_staged.read_select`` into ``u_response_merge.out_row_q`` and the
merge buffer (-148 ps).

T11 is the next CI run, at 09:00, with the same RTL and scripts, after a change of a comment in
the slice's settings had placed the slice again. Its worst paths are those of T10 in another
order: ``u_fetch.grant_q`` into ``u_fetch.stream_id_q`` (-200.5 ps), the slice ports' read selects
into the same register (-169 ps), and ``g_port[3].u_port.lk_id_q`` out to the slice pin
``u_slice_3/lk_id[47]`` (-151 ps). The spread between T10 and T11 shows how far one placement
moves the figures.

The aim after placement was -34 ps on ``clk`` and -45 ps on ``fclk``. The slice and ``fclk`` meet
it, and the top's ``clk`` misses it by 151 to 236 ps.

Top: worst paths by RTL unit
----------------------------

=========  ===========================================  ====================================  ============
slack      from                                         to                                    failing
=========  ===========================================  ====================================  ============
-270.3     ``g_port[3].u_port.u_writeback.read_select``  ``u_fetch.stream_id_q``               291 in
-253.0     ``u_fetch.grant_q``                          ``u_fetch.stream_id_q``               ``u_fetch``
-229.2     ``g_port[1].u_port.writeback_granted_q``     ``u_fetch.stream_id_q``
-146.5     ``u_slice_1/ro_data[470]`` (slice pin)       ``g_port[1].u_port.ro_data_q``        116 in the
-144.7     ``u_slice_0/ro_data[474]`` (slice pin)       ``g_port[0].u_port.ro_data_q``        ports
-136.4     ``u_resets.core_crossing_q``                 ``u_writeback.snapshot``
-113.8     ``u_response_merge.u_buffer.read_select``    ``u_response_merge.out_row_q``        367 in the
                                                                                              merge
-107.9     ``u_writeback.u_pointers.write_binary``      ``u_writeback.u_pointers.write_gray``
=========  ===========================================  ====================================  ============

- ``u_fetch`` (ete_fetch): the stream register takes one of the four slice ports' write-back or
  request entries in the cycle of the grant, so the grant and the ports' read selects run from
  all four slice ports, across up to 450 um of the strip, through the 4-way choice of 64 ID and
  context bits into ``stream_id_q``. A register stage on each port's side of that choice, or a
  grant made a cycle ahead, would take the strip run out of the choice.
- Slice pins into the slice ports (ete_slice_port): the slice's view gives ``ro_data`` about
  310 ps after the clock at the load the strip puts on it, against the 460 ps that the slice's
  constraints allow, and the capture registers stand up to 60 um away. A fence that held these
  registers under their slice made the whole top worse (run T07), so this is for the slice's
  output stage and the top's slice port to share.
- ``u_response_merge`` (ete_response_merge): the buffer's read select chooses among ten rows of
  512 bits into ``out_row_q`` in one cycle. In earlier placements the grant of a slice port
  (``g_port[*].u_port.staged_grant_q``) drove the same choice and missed by up to 415 ps (T09).
- ``u_resets.core_crossing_q`` (ete_resets) fans out as a synchronous clear to the write-back
  unit; ``u_writeback.u_pointers`` (ete_crossing_pointers) forms the Gray code from a binary sum in
  the same cycle.

Slice: worst paths
------------------

All met in S06, the least slack being ``u_lanes.flight_entry`` into ``u_rowout.ro_data`` and
``u_slotmap.way_valid`` into ``u_tracker.d_victim_id`` (+6.7 ps), and the BF16 adders' operand
order (+10.9 ps). An earlier slice RTL (S04) missed by 60.4 ps from ``ri_meta_q`` into the
staging rows (``u_staging.g_entry[*].row``).

The timing step is one of the project's checks: CI failed on it in the run at 08:30, before
the miss was listed in signoff/pending (``FAIL timing/ete_engine/place/clk: WNS -270.3 ps``,
``CI FAIL: ... ete_engine-timing``).

What was not run: the clock tree, hold repair at the fast corner, global and detailed routing
after the tree, and flat timing across the levels.

Cells after placement (S08, T13)
--------------------------------

Counted from the placed DEFs of S08 and T13 (``COMPONENTS``, without tap cells and memories):

==========  ===========  ==========  ==========  ==========
level       synthesis    placed      buffers     tap cells
==========  ===========  ==========  ==========  ==========
slice       62,124       72,193      4,587       5,439
top         64,286       134,392     62,713      13,107
engine      312,782      423,164
==========  ===========  ==========  ==========  ==========

The engine is 41% above the 300,000 placed cells of the plan. The top more than doubles in
placement, and its buffers account for nearly all of it: 2,634 port buffers, 18,730 from the
design-rule repair after global placement (6,785 long wires and 1,792 slew violations, mostly the
strip's row buses), 1,100 behind tie cells, and the setup repair's net 11,400 more. The strip
buses leave each slice port across up to 450 um of the strip, so every bit of the 512-bit buses
is buffered several times. This is open. A floorplan that keeps each port's logic under its slice
without the fence that failed in T07, and a wire-length bound set for the strip's layers, are the
next things to try; neither has run yet.
