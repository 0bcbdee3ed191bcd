Slice from placement to GDS (S11 to S18)
========================================

The slice was taken from its placement through the clock tree, global and detailed routing and
the finish (``make ete_slice-finish``), with ``FLOW_THREADS`` = 4. Trial runs went into build
folders of their own (``FLOW_BUILD``), because other make calls place the slice in
``build/flow`` at the same time, and S18 is the same flow in ``build/flow``. Timing in the flow
is its own, at the slow (WC) and fast (BC) corners, with the functional constraints and
``scan_en`` left free; "sign-off" means ``signoff run --only slack,electrical`` on the run's
DEF, which reads its own extraction at SS, TT and FF in both modes.

Clock tree (S11)
----------------

The memories' 28 clock pins are taken off the clock net before the tree is built and are hung
on the register tree afterwards (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``). A memory clock
pin loads 25 fF, as much as some forty register clock pins, so each gets its own copy of the
nearest leaf buffer, fed from that leaf's input net. Clock wires are estimated as M5 until
global routing. The tree reached the registers with 367 to 385 ps and 17.7 ps of skew, and
after the repair against the re-read port budgets setup stood at +2.1 ps and hold at +10.0 ps
(the hold margin)::

    [INFO FLW-0030] 28 memory clock pins taken off the clock net.
    [INFO CTS-0901]  Latency 367.3 - 385.0 ps, skew 17.7 ps, largest slew at a register 45.2 ps
    [INFO FLW-0032] 28 memory clock pins hung on copies of the nearest of 384 leaf buffers.

Global routing then stopped before it began::

    [ERROR DRT-0073] No access point for u_slotmap.g_way\[0\].u_sram.u_macro/rd_out[0]
    (fakeram7_128x64). 4134 pins have none ... 4134 pins of blocks lie on no track of their layer

Every memory pin is a 24 nm M4 stub, and the memories had been snapped to the rows (0.27 um),
which put every one of them half an M4 pitch off the M4 tracks. They are now snapped to the M4
pitch (0.048 um), and pin access found every pin.

Congestion (S12 to S14)
-----------------------

With the stock reserve of 25% on every layer, global routing left 219 gcell edges over the
adjusted capacity (S12), all on horizontal layers and in two places: the south pin row between
x = 60 and 80 um, where the row and response data ports fan out, and the hot-store pin edges
between y = 100 and 130 um, where bank 0's write data and address pins meet bank 1's read data
pins. The layers above M3 are reached only by vias, so they keep less: 0.30, 0.25, 0.20, 0.15 and
0.10 on M2 to M6 left 17 edges (S13), and 0.25, 0.25, 0.15, 0.15 and 0.05 left 6 to 9 (S14 on).
Every remaining edge is one track over the adjusted capacity and has free tracks, and detailed
routing closed them.

Detailed routing of S13 (on a copy of its global route) left 436 violations, nearly all on M4
along the pin edge of sketch memory 4 (``fakeregfile_128x64``). That memory's M4 obstruction
stops 0.1 um short of its pin edge and its supply bars 0.048 um short; the router's patches ran
from the pin back into that gap. S14 moved every memory until no M5 track crossed its pin stubs
and opened 0.48 um between the hot-store banks, whose abutment had given four faults: 99
violations were left, now at sketch memory 3, whose new place put an M5 track on the inner end
of its pins. The offset that decides it was not found by rule, so in S15 every sketch memory
stands at the track offset of those that had routed clean (0.270 um past a multiple of 0.432
um, the common pitch of sites and M3 and M5 tracks). Detailed routing then ended with no
violation, and has since in every run.

Setup after routing (S15 to S17)
--------------------------------

S15 reached GDS. The flow's final report read -16.7 ps at WC, and sign-off::

    fail setup/func/SS: -0.012453 ns, u_slotmap.way_valid[1]$_DFF_P_/QN to
         u_tracker.d_victim_count[0]$_DFF_P_/D; 52 of 33813 endpoints miss, by 0.3486 ns in all
    fail hold/func/SS: -0.003618 ns, ri_meta[16] to ri_meta_q[16]$_DFF_P_/D; 3 of 33813 endpoints miss

The setup misses are the tracker's victim choice (``d_victim_id``, ``d_victim_count``), which
picks the least of four 16-bit counts with three compares in a chain and then selects the way's
count and ID: about 30 cells, all SLVT, 633 ps of logic. No wire is long on it. The launch and
capture clocks part below the tree's second level, and the 5% derates on some 220 ps of
branches cost about 20 ps there. The tree builder had taken RVT buffers, so S16 built it of LVT
buffers and S17 of SLVT buffers (``CTS_BUF_LIST``), which cut the insertion delay and with it the
derated share of the branches.

The hold misses are port inputs. Port budgets count from a register at the mean clock
arrival, which the flow picks once the tree stands and sign-off picks again on the routed
layout. The two picks differed (``u_lanes.result[255]`` against
``u_staging.g_entry[1].row[372]``), and on the routed tree the flow's lay 16 ps from
sign-off's. S17 has the flow repair port hold 15 ps beyond the budgets (in the constraints'
flow-only branch), and sign-off's budgets are unchanged.

S17 passed every slack item and failed one electrical item::

    PASS  slack        36 of 36 items passed
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[39], ...

A scan output shares the last flop's output with that flop's own logic, and S17's repairs had
left eight without a buffer of their own. ``flow/post_cts.tcl`` now gives every output port whose
driver is no buffer, or whose net also feeds logic, a buffer of its own (31 ports).

Port buffers (S18, S19)
-----------------------

S18 was S17 with the port buffers, built in ``build/flow``. Its first full sign-off run failed
on eight combinational loops and eight nets with two drivers, and on the outputs that they
broke (``structure``, ``equiv``, ``rtl``), and the workload failed on the final netlist, which
left ``power`` and ``ir`` without a result::

    fail loop: 8 combinational loops not listed under [[allow]] what = "loop": (output_buffer_0), ...
    fail drivers: 8 nets with drivers that can fight ...: ro_data[231], ro_data[251], ...
    error run: the workload test=workload fails on the final netlist: BENCH FAIL at 176.460 ns,
    cycle 260: response kind 2 with tag 0, which has no beat outstanding

Where a port's net bore the port's own name (``ro_data[231]``), the script had moved the port to
a new net and left the buffer's input on the old one, and the netlist then joined that input to
the port by its name. The buffer now drives the port's own net, and the driver and loads move to
a new net behind it (S19). That run was stopped, and S19 was built in ``build/flow`` and signed
off in full.

Results
-------

=====  ======================  =========  ==========  =========  =========  ========  ===========
run    change                  latency    WNS (WC)    TNS (WC)   hold (BC)  overflow  violations
=====  ======================  =========  ==========  =========  =========  ========  ===========
S12    memories on M4 pitch    367-385    -10.0 (g)   -150 (g)   +10 (g)    219       not run
S13    reserve by layer        as S12     -8.2 (g)    -73 (g)    +10 (g)    17        436
S14    M5 rule, bank gap       357-379    -9.0 (g)    -340 (g)   +10 (g)    20        99
S15    sketch track offset     357-379    -16.7       -550       +7.9       24        0
S16    LVT tree                291-306    -7.0        -138       +6.7       5         0
S17    SLVT tree, port hold    246-267    -3.6        -15        +9.8       9         0
=====  ======================  =========  ==========  =========  =========  ========  ===========

Latency is the tree builder's, in ps, without derates. Figures marked (g) are the flow's at the
end of global routing, the others from the flow's final report on the extracted SPEF, read once
for each corner. Overflow counts gcell edges over the adjusted capacity at the end of global
routing, violations those that detailed routing left.

=====  ======================  ======================  ==================  =====================
run    setup SS (sign-off)     hold SS / FF            electrical          area (design, um2)
=====  ======================  ======================  ==================  =====================
S15    -12.5 ps, 52 ends       -3.6 / +7.1 ps          pass                27,580 (68%)
S17    +2.1 ps                 +20.5 / +9.8 ps         8 scan outputs      27,119 (66%)
=====  ======================  ======================  ==================  =====================

In S17 the shift mode had +6.58 ns of setup slack at SS and the same hold as the functional
mode. The whole flow from synthesis to GDS took 202 s: placement 56 s, clock tree 57 s, global
routing 40 s, detailed routing 20 s and the finish 19 s.

Sign-off of S19
---------------

``signoff run signoff/ete_slice.toml -j 4`` on S19 in ``build/flow``, started at 17:07:

=====================  =========================================================================
check                  result
=====================  =========================================================================
slack                  pass, 36 of 36: setup +4.0 ps at SS (func), hold +24.1 ps at SS and
                       +9.9 ps at FF; shift setup +6.58 ns
electrical             pass, 13 of 13
structure, equiv, rtl  pass (rtl: 35 of 50,106 points rest on random cycles)
routing, lvs, grid     pass
placement, macros      pass
bench, coverage        pass
power                  pass
drc                    pass, on 90 of the die's 448 windows (48,754 markers in rules that stock
                       blocks break too)
ir                     fail: VDD 1.654% (11.6 mV), VSS 2.693% (18.8 mV), against 1%
clocks, sdc            pass (clocks 10 of 10, sdc 22 of 22, constrained, exceptions)
mutants, gatesim       pass
record                 error: ``runs/signoff.csv`` has no row for the slice (``--record``)
=====================  =========================================================================

The flow's own final report on the same layout read -2.9 ps of setup at WC (TNS -5.7 ps), hold
+23.0 ps at WC and +10.0 ps at BC. The registers are clocked 216 to 286 ps after the clock port
at WC with derates (the late end is the sketch memories), and the tree builder's own figures
are 246 to 267 ps with 20.9 ps of skew. The scan enable reaches its flops through a buffer tree
of 1,067 nets, 28 levels deep with a fanout of at most 39, which the placement repairs built.
Detailed routing left no violation, and global routing six gcell edges one track over the
adjusted capacity. The flow took 3 min 59 s from synthesis to GDS: floorplan 10 s, placement
53 s, clock tree 67 s, global routing 56 s, detailed routing 23 s and the finish 23 s.

While the deck ran, its windows showed markers in rules outside the stock list (GCUT.AUX.1,
M4.W.5, V1.M2.EN.2, M2.A.1, M3.A.1 and some with no rule name), all inside standard cells. The
finished check counted none of them against the layout and passed.

The verdict was SIGNOFF FAIL on ``ir`` and ``record``. The drop is under 4 mV (0.6%) over most of
the slice, and rises in the band of the sketch memories along the north edge, to 18.8 mV on VSS
at ``clkbuf_memory_16`` (88.9, 270.5) and 11.6 mV on VDD at ``clkbuf_memory_22`` (140.5, 270.3).
The grid there is complete (M5 straps every 5.4 um from the south edge to the north, M6 straps
every 5.4 um over the whole width), but each sketch memory is only 8.36 um wide, so one M5 strap
of each net carries its 1.5 mW into the grid, beside the sketch logic in the channels.

A trial (S20, not adopted) gave the sketch memories a grid of their own with M5 straps every
1.35 um, from a copy of the grid script outside the project. With the same flow otherwise,
``--only ir,slack`` read 1.497% on VDD and 1.787% on VSS, still over 1%, now at the memory clock
buffers in the top row (``clkbuf_memory_14`` and ``_16``, each an SLVT BUFx10 or BUFx12 driving
a 25 fF clock pin), and slack passed. The next step is to move those buffers off the top row
or size them down, and to keep the denser sketch grid.

What was not run: a second full sign-off after the last change, and the flat timing of the top
with this slice.

