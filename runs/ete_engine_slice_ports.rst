Slice ports after placement
===========================

Runs T15a to T15e, T16 and T17 of the top, at SS with ideal clocks after placement, 4 threads.
T15a to T16 took the slice's views from its placed database, T17 from a routed slice.

Cause
-----

In T14 the worst paths ran from the slices' output pins into the top registers that take them
(``g_port[*].u_port.ro_data_q``, ``ro_meta_q``, ``rq_ctx_q``), 161 endpoints down to -159.6 ps.
The placer had put those registers beside the response merge, up to 200 um from their pins,
because each bit of the four slices' output buses meets in the merge, whose copies of a bit lie
up to 486 um apart. The wire from the pin then took the whole cycle:

::

  u_slice_0/ro_data[508] (ete_slice)       245.9  (25 fF on the slice's output pin)
  max_length98555/Y (BUFx2)                330.9
  ... 11 repair buffers, one every 16 um  ...
  g_port[0].u_port.ro_data_q[508]/D        787.6  required 628.1, slack -159.6

The slice's output drivers are sized for its own 4 fF load, and spent 250 to 340 ps on the wire
to the first buffer that repair put on it.

Fixes, one per round
--------------------

``flow/slice_ports.tcl`` places cells on the slice ports before global placement and fixes them
(floorplan note, "Slice ports").

======  ====================================================================================
run     placed before global placement
======  ====================================================================================
T15a    output registers 40% of the way to the mean pin, in the 40 rows under the slices,
        wide-fanout registers included
T15b    as T15a at 50%, and every register that drives a slice input at its pin
T15c    output registers with at most 16 loads, 45% of the way along and 45% down the strip;
        no input registers
T15d    as T15c, and a ``BUFx4f`` at every slice output pin but the scan outputs
T15e    as T15d, a buffer on the scan outputs too, and the registers that drive the lookup
        inputs and the credits at their pins
T16     T15e's floorplan on the slice RTL with the delta-credit change (new slice views)
T17     T16's floorplan with views of a routed slice, on a top RTL in progress
======  ====================================================================================

======  ==========  ===========  =========  ==========  =========
run     clk WNS ps  clk TNS ns   endpoints  fclk WNS    hold ps
======  ==========  ===========  =========  ==========  =========
T14     -159.6      -7.1         161        +82.7       -4.0
T15a    -186.8      -82.2        2,611      +24.0       -3.8
T15b    stopped in repair at -1006 ps (the fill FIFO into slice 0's row inputs)
T15c    -162.9      -6.9         219        +51.2       +0.9
T15d    -109.7      -3.4         137        +57.6       +6.3
T15e    -112.4      -16.8        559        +43.4       +5.9
T16     -163.7      -12.8        330        +34.6       +6.7
T17     -84.6       -3.1         126        +112.2      +36.1
======  ==========  ===========  =========  ==========  =========

- T15a fixed the output registers in the rows that the registers of the slice inputs need, and
  the registers with wide fanout (``ro_hot_q``) far from their loads; ``lk_valid_q`` into
  slice 3 went to -187 ps.
- T15b showed that the row inputs can't take their registers at the pins: the fill FIFO's read
  data would cross 450 um to slice 0 in one cycle.
- T15d's port buffers removed the slice-pin paths from the worst list except ``ro_hot_q``; the
  scan outputs of slice 0 into the engine's scan ports (func mode) were left at -100 ps, which
  T15e's scan-output buffers mended.
- With the lookup registers at slice 3's pins, the lookup's run from the ``pu_lk`` pins, which
  lie at 69 to 100 um from the west edge, to slice 3's lookup pins at 486 um falls in one cycle
  (T16: ``u_lookup_in`` entries into ``g_port[3].u_port.lk_tag_q``, -121 ps), while without them
  the register's wire into the slice misses (T15d: ``lk_valid_q`` into ``u_slice_3/lk_valid``,
  -110 ps). The distance is the floorplan's: the pooling-unit ports start the west half, and
  slice 3 ends the east. Review finding L7 has it.
- The slice hash of a lookup from the ``pu_lk_id`` pins into ``u_lookup_in`` (-107 to -164 ps
  over the runs) and wide selects in the slice port (``writeback_granted_q``, -112 ps in T15e)
  are top RTL paths.

T16 against T15e shows how far one placement differs from the next on the same floorplan: both
runs gave the same kinds of path, but the worst moved by 50 ps.

What was not run: a clock tree on these placements (T16's tree on the placed slice's views is
not counted, because those views give the slice's clock pin the load of its 15,628 flops), and
global routing.

First clock tree at the top (T17C)
----------------------------------

T17's placement was taken through the clock-tree step once, with the routed slice's views (the
slice's clock pin loads 2.4 fF and its views give 311 to 444 ps of insertion at SS). The tree
builder balanced the slices against the top's registers by that insertion:

::

  clk   latency 218.5 - 620.9 ps (slice clock pins early by design), wire 223,671 um
  fclk  latency 370.1 - 373.1 ps, skew 3.0 ps
  setup before repair  -510.7 ps at g_port[3].u_port.u_lk_gate (clock-gate enable)
  hold before repair   -79.2 ps, 34,713 endpoints, nearly all scan inputs (SI)
  hold repair          30,794 buffers, stopped at its limit, -32.6 ps left
  after repair         setup -234.4 ps (TNS -16.6 ns), hold -32.4 ps

Two causes stand out. The top's registers are clocked about 400 ps after the slices' pins, so a
clock gate high in the tree sees its clock early against an enable launched at the leaves. And
the scan chains, stitched by place before the tree, join registers on branches far apart in
latency, so shift mode needs a hold buffer on most hops. Neither is mended yet: the next runs
are a tree whose delay to the top's registers is built above the clock gates, and chains
stitched again by clock-tree leaf.

Global routing of the top (T18, T18b)
-------------------------------------

T17's global routing stopped at once on DRT-0073: 3,154 memory pins had no access point. The
memories stood at the core's south edge (1.080 um), which is not on the M4 grid, and every
memory pin is an M4 stub. T18 places each memory on the M4 grid and at the same phase of the M3
and M5 tracks as the slice's memories, on the top RTL with split selects and views of a routed
slice. Pin access then passes, and global routing ends in congestion:

::

  T18   place clk WNS -55.5 ps (TNS -0.9 ns, 67 endpoints), fclk +89.7 ps
        clock tree: 31,078 hold buffers
        global routing: 17% of the die over what detailed routing can fill, up to 147% near
                 (346.6, 27.4) um; 8015 nets must cross x 276.4 to 361.4 um, over 7353 tracks
        M2 64.5%, M4 69.6%, M6 67.3% of capacity; 79,878 tracks over on 60,962 gcell edges

The crowded band is the middle of the strip, where every bus passes from the pooling-unit half
to the fabric half, between the fill FIFO at the south edge and slices 1 and 2 above. T18b moved
the row of memories to the core's east edge, to open that band. Placement timing fell to
-70.6 ps, and the die stayed 17.5% over, now up to 300% in the channel between slices 0 and 1
(166.4, 214.3 um), so the memories went back to the middle of the east half. The report's worst
gcells lie in the pin row on the south edge. The top's 31,000 hold buffers, added on scan hops
by the clock-tree step, are part of that demand and are the next thing to remove.
