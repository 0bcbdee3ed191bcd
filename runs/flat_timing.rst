Flat timing of the engine (F01 to F08)
======================================

The top is timed at sign-off through the slice's timing view, so paths that start or end inside
a slice are cut at its pins, and each side counts only its own budget of the 680 ps. The flat run
joins both netlists: the top's netlist and the slice's, linked as ``ete_engine`` with four
copies of the slice. Each copy reads the slice's parasitics under its own instance
(``read_spef -path u_slice_N``), and the top reads its own. Each corner and mode is timed in a
session of its own, at SS and FF, with the engine's constraints of that mode
(``scripts/flat_timing.tcl``, ``make flat-timing``). Setup is judged at SS, hold at SS and FF,
for each clock, and a negative slack fails the run.

Parasitics come from the routed stage, ``6_final.spef`` of each level, once the flow writes
them. Before that, each level's global routes, or its placement before them, give estimates,
written as SPEF from its database, and the run says so. Clocks are propagated only when both levels have a clock tree, and the skew
between the levels (the mean clock arrival at each slice's port registers against that at the
top's registers on the same ports) is measured only then. The excerpt of each run is
``build/flat_timing/summary.txt``, and each session's report is ``CORNER_MODE.rpt``.

F01
---

F01 joined the slice's clock-tree database of 15:13 UTC and the top's placed database of
15:18 UTC, at 15:22 UTC. Both levels' parasitics are estimated from placement and the clocks are
ideal, since the top has no tree, so the figures are early and the skew between the levels was
not measured.

======  =======  ========  ==========  ==========  ========
corner  mode     clock     setup WNS   setup TNS   hold WNS
======  =======  ========  ==========  ==========  ========
SS      func     ``clk``   -143.9 ps   -34.0 ns    +5.3 ps
SS      func     ``fclk``  +81.7 ps    0           +21.2 ps
SS      shift    ``clk``   +189.3 ps   0           +5.9 ps
SS      shift    ``fclk``  +97.9 ps    0           +21.2 ps
FF      func     ``clk``   +139.0 ps   0           -0.00 ps
FF      func     ``fclk``  +236.6 ps   0           +3.0 ps
FF      shift    ``clk``   +437.0 ps   0           -0.00 ps
FF      shift    ``fclk``  +387.8 ps   0           +3.0 ps
======  =======  ========  ==========  ==========  ========

At SS in ``func`` mode 1,104 ``clk`` endpoints fail. The worst path is inside the top
(``u_engine_registers.slot_wait[1]`` to ``u_router.top_tag_q[6]``, -143.9 ps). The worst paths
across the slice boundary, from the session's report::

    u_slice_3  in   setup     -124.0  g_port[3].u_port.lk_valid_q$_DFF_P_/QN -> u_slice_3/lk_sketch_id_q[0]$_DFFE_PP_/D
    u_slice_0  out  setup      -82.9  u_slice_0/ri_data_q[162]$_DFF_P_/QN -> scan_out[147]
    u_slice_3  out  setup      -27.2  u_slice_3/u_tracker.rq_id[39]$_DFFE_PP_/QN -> g_port[3].u_port.rq_id_q[39]$_DFF_P_/D
    u_slice_1  in   setup      -23.3  scan_in[214] -> u_slice_1/ri_data_q[191]$_DFF_P_/SI

Of the three worst boundary paths kept for each slice, direction and check, eleven miss setup
at SS. The first is the port's ``lk_valid_q`` register driving the enable of the slice's 48-bit
sketch ID register, which the slice alone times against its 200 ps input budget. The second and
fourth are slice scan ports, which the top carries to the engine's edge with only 10 ps outside
in ``func`` mode. Both are budget splits that the levels' own runs cannot see. The hold miss at
FF (under 0.05 ps, at one endpoint) is inside the top, from ``pu_gd_data[366]`` into
``u_router.u_gradient.g_row[1].row_q[366]``, and is judged again once the tree is built.

The top's netlist holds edge and tap cells, which have no timing model and are linked as empty
boxes. The timer reports 1,102 nets without parasitics: each is driven by a tie cell, so no
delay is lost.

Slice at global route (F03)
---------------------------

F03 joined the same placed top with a copy of a slice database at global route (``5_1_grt``,
15:27 UTC), whose parasitics came from its global routes, at 15:30 UTC. The figures moved by
little: ``clk`` setup at SS -143.9 ps over 1,100 endpoints (TNS -32.7 ns), and the worst boundary
paths are again the port's ``lk_valid_q`` into the slice's ID registers (-124.1 ps) and the slice
scan inputs (``scan_in[215]``, -78.9 ps). Hold at SS held at +5.3 ps.

Trial clock tree of the top (F04)
---------------------------------

F04 joined the slice's clock-tree database with a trial clock tree of the top, built in
``build/targets`` from the placed top of 15:18 UTC (run record "Targets check", C05), at
15:40 UTC, with propagated clocks and placement parasitics. The slices' port registers see the
clock 1.1 to 1.3 ns before the top's at SS, so every slice port fails, setup on the way into a
slice and hold on the way out::

    FAIL     flat/SS/func/clk/setup: WNS -1448.09 ps, TNS -4338064.8 ps over 7967 endpoints
    FAIL     flat/SS/func/clk/hold: WNS -1228.20 ps, TNS -4280687.4 ps over 11406 endpoints
    FAIL     flat/FF/func/clk/hold: WNS -647.18 ps, TNS -2358134.4 ps over 24866 endpoints

The worst setup path is ``g_port[1].u_port.ri_data_q[334]`` into ``u_slice_1/ri_data_q[334]``
(-1448.1 ps). The top alone, timed through the slice's view, cannot see this, because the view
of the placed slice carries no clock insertion. With propagated clocks the four sessions took
108 s with the targets check.

F05: the routed levels (T30)
----------------------------

F05 joined both routed levels of run T30 (the layout of the CI run of 96e2a80) with each level's
extracted parasitics (``6_final.spef``) and propagated clocks, at 06:10 UTC on 2026-12-25
(``make flat-timing TARGETS_STAGE=6_final``)::

    FAIL     flat/SS/func/clk/setup: WNS -38.16 ps, TNS -1711.5 ps over 179 endpoints
    FAIL     flat/SS/func/clk/hold: WNS -9.22 ps, TNS -51.9 ps over 12 endpoints
    PASS     flat/SS/func/fclk/setup: WNS 50.20 ps
    PASS     flat/SS/func/fclk/hold: WNS 21.71 ps
    PASS     flat/SS/shift/clk/setup: WNS 335.59 ps
    FAIL     flat/FF/func/clk/hold: WNS -8.53 ps, TNS -1661.0 ps over 468 endpoints
    PASS     flat/FF/func/fclk/hold: WNS 13.79 ps

    level_skew at SS: u_slice_0 -44.8 ps, u_slice_1 -36.0, u_slice_2 -41.7, u_slice_3 -80.6
    level_skew at FF: u_slice_0 -40.9 ps, u_slice_1 -25.1, u_slice_2 -30.4, u_slice_3 -53.3

Worst setup path at SS, func: ``u_response_merge.out_row_q[509]`` to ``pu_rsp_data[509]``,
arrival 888.7 ps against 850.5 ps. The port's budget counts from the mean clock arrival of all
registers, and in the flat session that mean takes in the slices' registers, which the clock
reaches earlier (438.8 ps at the reference register ``u_slice_2/u_lanes.result[177]`` against
550.8 ps at the merge's register), so the port paths read about 110 ps tighter than in the top's
own run, where the slices are views. The worst path at a slice boundary is
``g_port[0].u_port.ri_meta_q[11]`` into ``u_slice_0/ri_meta_q[11]``, -17.3 ps. Every hold miss
starts at a ``pu_lk`` or ``pu_gd`` input (worst ``pu_lk_id[36]`` into
``u_lookup_in.g_entry[1].entry_id_q[36]``, -9.2 ps at SS; ``pu_gd_id[14]`` into the router's
gradient buffer, -8.5 ps at FF), for the same reason. The level skew fails the targets check
(limit 30 ps); review finding L11 has it, and signoff/pending lists these items.

F06: the routed levels (T46)
----------------------------

F06 joined both routed levels of run T46 (the top's clock ECO with slice 1's clock buffer;
run record "Top clock balance after the tree", T46) with each level's extracted parasitics and
propagated clocks, at 21:53 UTC on 2026-12-25 (``make flat-timing``, ``make targets-check``)::

    PASS     flat/SS/func/clk/setup: WNS 3.35 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/SS/func/clk/hold: WNS 7.97 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/SS/func/fclk/setup: WNS 82.13 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/SS/func/fclk/hold: WNS 26.54 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/SS/shift/clk/setup: WNS 395.23 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/FF/func/clk/hold: WNS 1.90 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/FF/func/fclk/hold: WNS 13.63 ps, TNS 0.0 ps over 0 endpoints
    flat timing PASS

    level_skew at SS: u_slice_0 -6.9 ps, u_slice_1 +5.6, u_slice_2 -18.5, u_slice_3 -26.1
    level_skew at FF: u_slice_0 -20.7 ps, u_slice_1 -2.3, u_slice_2 -22.8, u_slice_3 -30.0

Worst setup path at SS, func: ``u_slice_1/ri_data_q[66]`` to ``scan_out[180]``, +3.3 ps; slice
1's clock now comes 38 ps later, so the paths out of it lost that much (its worst path into the
top's port registers keeps +165 ps of hold at SS, and the worst path into it +84.5 ps of setup).
T45, the same layout without slice 1's buffer, had read flat hold at FF -2.33 ps on eleven ends
(``pu_gd_id[11]`` into ``u_router.u_gradient.g_row[0].row_q[561]`` the worst), whose budget
counted from the register nearest the mean arrival of all registers, the slices' among them;
with slice 1 clocked later that reference stands at 307.8 ps at FF instead of 303.6 ps, and
these ends meet.

F07 and F08: the routed levels of the mended slice (L09, L10)
-------------------------------------------------------------

F07 joined both routed levels of L09 (run record "Layout of the mended slice") and missed setup
at SS on the top's input paths, -10.7 ps on ``clk`` over 25 ends and -2.6 ps on ``fclk`` over 4:
flat, the budgets count from the register nearest the mean arrival over all registers, and the
balance clocks the slices' registers later than the top's. F08 joined L10, L09 with the top's
input port ECO (same record, section "Input port ECO (L10)"), on 2026-12-27 (``make
flat-timing``, ``make revb-flat-timing``)::

    PASS     flat/SS/func/clk/setup: WNS 2.54 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/SS/func/clk/hold: WNS 17.69 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/SS/func/fclk/setup: WNS 11.69 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/SS/func/fclk/hold: WNS 15.26 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/FF/func/clk/hold: WNS 8.94 ps, TNS 0.0 ps over 0 endpoints
    PASS     flat/FF/func/fclk/hold: WNS 10.11 ps, TNS 0.0 ps over 0 endpoints
    flat timing PASS

With revision B's slice in every copy, clk setup read +1.22 ps and hold +9.28 ps at FF, the rest
as above. The level skew stands at u_slice_0 +41.9 ps at SS and u_slice_3 +32.2 ps at FF
(pending).

Run time
--------

With 4 threads, writing both netlists and estimated parasitics took 2 s, each of the four
sessions 13 to 14 s (about 450,000 cells) in at most 1.8 GB, and ``make flat-timing`` 55 s in
all.

Not checked
-----------

- F01 to F04 rest on estimated parasitics and none of their slacks stands for sign-off; F05 is
  the first run on both routed levels, F08 the last.
