Top after routing
=================

Runs T26R, T26E and T27 of the top, in copies of the builds of the run record "Top global
routing", at 4 threads (8 for T26R's routing). Figures at SS with the flow's extracted
parasitics and the built clock tree (``make ete_engine-route-timing``), hold also at FF.

T26R: the first routed top
--------------------------

T26G's global routes went through detailed routing in 12 minutes to 0 router violations, and the
finish wrote the GDS with the slices merged in. Timing after extraction:

::

  clk   WNS -163.9 ps   TNS -133.4 ns   4,009 failing ends
  fclk  WNS  +17.2 ps
  hold  +27.1 ps (SS)

The worst path, from port 0's output-row register to the merge's output register, estimated from
placement on the same routed database, met by +3.6 ps; extracted, it missed by -163.9 ps:

::

                                              from placement   extracted
  g_port[0].u_port.ro_data_q[478]/QN (212,70)     581.0          584.4
  rebuffer12758/Y BUFx2 (257,70)                  683.0          740.8
  rebuffer12759/Y BUFx3 (405,70)                  921.2         1084.7
  u_response_merge.out_row_q[478]/D (396,84)     1098.9         1268.8

Each 45 um stage of ``BUFx2`` took 45 to 57 ps in the estimate and 64 to 90 ps extracted. Over a
sample of 2,441 routed nets longer than 20 um the extracted capacitance, pins included, was a
median 0.22 to 0.235 fF/um, against the 0.173 fF/um that the placement estimate uses, and nets in
the crowded strip went round (one 46 um net carried 19.3 fF). Repair in placement and after the
clock tree had sized the buses for the estimate.

T26E: repair of the routed design alone
---------------------------------------

The router's repair on extracted parasitics, run on T26R's routed database before the fillers
(``tools/route_eco.tcl``), kept 2 of 6 rounds: it fixed hold (-11.3 to +9.4 ps at SS) but left
setup at -163.7 ps. Its report found the wires crowded, so that each round changed few cells,
and of a round's 21,000 changed cells those that did not route were put back. The run was stopped after
round 6.

T27: estimates that foretell extraction, then the repair
--------------------------------------------------------

With the flow's estimates taken from the extraction rules from the placement on
(``tools/estimate_rules.tcl``), the same netlist and floorplan:

==========================  ============  ============
figure                      T26 / T26R    T27
==========================  ============  ============
clock tree, setup (flow)    +1.2 ps       -30.3 ps
global route overflow       149 tracks    1,323 tracks
router violations           0             0
routed, before the repair   -163.9 ps     -60.4 ps (TNS -10.0 ns)
after the repair            (T26E)        -52.3 ps, TNS -5.7 ns, 302 ends
fclk                        +17.2 ps      +40.1 ps
hold, SS / FF               +27.1 / --    +7.8 / +4.4 ps
standard cells (no fill,    --            147,161 (65,801 buffers)
taps)
utilization of the core     --            78%
==========================  ============  ============

The repair's last report: 296 ends miss setup (608 before), and 2,161 pins are at or over their
slew or load limits; its round that fixed those limits
took setup to -194.9 ps and was undone.

T27's worst ends:

=====================================  ==========  ==========
end                                    failing     worst (ps)
=====================================  ==========  ==========
slice 3 inputs (``u_slice_3/*``)        171         -52.3
slice 0 inputs                          36          -35.7
response merge                          36          -28.5
slice 2 inputs                          22          -33.6
port 0 request queue                    8           -36.8
=====================================  ==========  ==========

The worst path runs from port 3's lookup register, which stands at x = 336 um, 150 um back from
slice 3's pins toward the ``pu_lk`` pins (review finding L7), to ``u_slice_3/lk_cfg`` at 485 um:
114 ps of wire and buffers against the slice's input budget. Slice 3's row-input registers
(``ri_data_q``) stand at x = 320 um, pulled toward the fill and delta buses. These ends are
listed in signoff/pending (timing/ete_engine/route/clk).

``runs/ete_engine_routed.png`` is T27's routed top.

Checks of a routed level on bad inputs
--------------------------------------

``make LEVEL-route-timing`` (``scripts/place_timing.tcl`` with the stage's extracted parasitics)
also holds a routed database to its wiring. Each check was seen to fail once, on the slice of
the CI build of 7399890:

- the slice's global-route database (no detailed wires) with its final parasitics:
  ``FAIL route/ete_slice/unrouted: 82761 signal nets without wires (first: _000001_)``;
- a copy of the routed slice with one cell's VDD pin disconnected and the cell moved by 27 nm:
  ``FAIL route/ete_slice/supply: 1 supply pins without a net (first: _063505_/VDD)`` and
  ``FAIL route/ete_slice/placement: 1 check_placement: DPL-0033``.

On the routed slice itself all three pass, with setup +3.8 ps at SS and hold +8.5 ps at FF.

T28: CI run of e379e7e, and the memory clocks
---------------------------------------------

The CI run on a clean clone of e379e7e repeated T27's routed top exactly (clk -52.3 ps, fclk
+40.1 ps, hold +4.4 ps at FF, 0 router violations) and failed on two steps:

- the placement check of the top, ``timing/ete_engine/place/clk`` at -4.5 ps: the check
  estimated wires with the platform's values while the flow now estimates them from the
  extraction rules. With the flow's estimate the same database meets by +5.7 ps, and the check
  now reads the flow's estimate settings;
- equivalence of the routed top (``6_final``) against the RTL: NOT-EQUIVALENT, with the
  diagnosis ``suspect: u_fetch.u_context_location.u_macro.clk (pin) net clknet_memory_0``. The
  memories' clock pins leave the clock net before the tree is built and were hung afterwards
  on a copy of the nearest leaf buffer of any clock. Traced back, both fetch-context memories
  (on ``clk`` in the RTL) hung on ``fclk``, and the FIFO memories of the fill and write-back
  paths had both their read and write clock pins on one clock. Earlier CI runs proved only the
  placed netlist, before the tree, so this stood unseen since the top's tree scripts came in;
  the scan flush after the tree does not clock the memories. Each pin now joins the tree of the
  net that it left (``flow/post_cts.tcl``). The slice's memories all sit on ``clk``, and its
  final DEF is the same as before.

Sign-off's electrical check on T27 (a partial run, ``--only`` size, placement, macros, grid,
electrical, clocks, sdc, constrained and exceptions) passed size, placement, grid and macros and
failed on slew: 51 pins over the 320 ps limit at SS, up to 1.547 ns, all on the tree of
``test_mode`` (an ``INVx1`` driving nine clock-gate test enables across 180 um, and the gates'
``SE`` pins). The router's repair leaves nets behind inputs under case analysis alone unless asked;
the placement's repair and the routed repair now include them.

T29 and T30: the memory clocks fixed
------------------------------------

Both runs take T27's netlist and floorplan with each memory clock pin hung within the tree of
its own clock, and the routed repair also mending the slew of the ``test_mode`` tree.

- T29 also repaired the ``test_mode`` tree after the placement's setup repair. That placement
  routed at -102.2 ps before the routed repair (TNS -111 ns, 4,123 ends, most in the response
  buffer's rows and slice 3's inputs), and the routed repair undid its rounds for too little
  gain. The placement went back to the stock repair.
- T30, the flow of commit 96e2a80, reproduces T27's placement; its clock tree hangs the 34
  memory clock pins on their own trees:

==========================  ============  ============
figure                      T27           T30
==========================  ============  ============
clock tree, setup (flow)    -30.3 ps      -29.7 ps
global route overflow       1,323 tracks  (8.9% of the die over)
router violations           0             0
routed, before the repair   -60.4 ps      -56.6 ps, hold -11.9 ps
after the repair            -52.3 ps      -25.6 ps, TNS -1.1 ns, 129 ends
fclk                        +40.1 ps      +56.1 ps
hold, SS / FF               +7.8 / +4.4   +7.5 / +10.0 ps
standard cells (no fill,    147,161       148,565 (67,194 buffers)
taps)
utilization of the core     78%           78%
==========================  ============  ============

T30's failing ends: slice 3's inputs 78 (worst -25.6 ps), the response merge 18 (-16.1), slice
2's inputs 13 (-18.3), slice 0's 9 (-18.7), output ports 8 (-15.6). They stay in
signoff/pending under timing/ete_engine/route/clk. ``runs/ete_engine_routed.png`` and
``runs/ete_slice_routed.png`` are T30's routed levels (signal wires; the slices' obstructions in
the top).
