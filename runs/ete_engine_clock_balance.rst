Top clock balance after the tree (T31 to T37, T43 to T46)
=========================================================

Three misses of the top's sign-off run T30S came from its clocks and its test nets:

- slack: setup at SS -26.8 ps, 91 ends, mostly the paths into slice 3. Timed with the flow's
  extraction on T30's routed database, the worst path into each slice read -18.7, +5.3, -18.3
  and -25.6 ps (slices 0 to 3) and the worst path out of it +21.6, +45.8, +47.8 and +37.3 ps:
  the slices' branch is balanced by the insertion delay of their views, which counts their
  deepest registers, and their port registers are clocked earlier (review finding L11).
- clocks: ``fclk`` port skew 62.3 ps against 45.5 ps. The ten fabric-side port registers over
  it (``u_fill.credit_q``, ``u_fill.credits_out[0:6]``, ``u_fill.input_valid_q``,
  ``u_writeback.writeback_valid_q``) sat six buffers deep on one branch, some 67 ps after the
  mean of the 1,103 port registers in the flow's timing.
- electrical: 43 pins of the ``test_mode`` tree over the 320 ps slew limit, up to 1.63 ns. The
  flow holds ``test_mode`` at 0 by case analysis, so its repair leaves every net behind it
  alone.

Change
------

``flow/ete_engine/clock_balance.tcl``, sourced in the tree step once the port budgets count from
the built tree and before the last repair (``clock_balance.txt`` in the flow's reports):

1. ``test_mode``'s case is lifted for one repair of slew, capacitance and fanout; the
   constraints, read again before the last repair, set it again.
2. A port register clocked more than 25 ps after the mean of its clock's port registers
   (``pu_*`` on ``clk``, ``fab_*`` on ``fclk``) is moved up its own branch to the net whose
   arrival is nearest that mean, through buffers and an even number of inverters only.
3. Each slice's clock pin gets ``BUFx4`` clock buffers of its own, one at a time, while the
   paths out of the slice keep more than 10 ps more slack than those into it; a buffer that
   leaves the two further apart is taken out again, and six is the most.

Runs
----

Each run is the top's flow from the floorplan to the final database at four threads, on the
slice of the CI run of 96e2a80, timed by ``make ete_engine-route-timing`` (the flow's
extraction; setup at SS, hold at FF).

=====  ===========================================  ===============  ============  ===========  ==========
run    flow                                         before the       clk, ends     fclk         hold (FF)
                                                    routed repair
=====  ===========================================  ===============  ============  ===========  ==========
T30    CI run of 96e2a80                            -56.6 ps         -25.6, 129    +56.1        +10.0
T31    balance (an earlier form of step 3) and the  -130.7 ps        -112.5, 855   +41.7        +9.3
       grid P13 of "Top static drop"
T32    grid P13 alone                               -80.4 ps         -67.0, 433    +77.1        -4.6
T33    balance alone (commit 49858b3)               -38.9 ps         +0.4, 0       +86.7        +10.1
T34    balance and grid P16                         -89.4 ps         (stopped)
T35    T33 with the routed repair's setup margin    -38.9 ps         +4.4, 0       +86.8        +10.1
       of 5 ps and slew margin of 10%
T36    balance and grid P13's M8 and M9 alone       -87.2 ps         (stopped)
T37    balance and grid P16 with the memories'      -85.1 ps         (stopped)
       M5 every 2.7 um
=====  ===========================================  ===============  ============  ===========  ==========

- T31's step 3 kept a buffer that left slice 3's slacks further apart (+15.0 and +41.6 ps into
  and out of it before, +43.5 and +9.7 after); the committed form takes such a buffer out. Its
  worst paths came from ``u_fill`` and the ports' request rows, launched at 531 ps behind a
  ``BUFx4`` of 85.6 ps high in the tree and captured at 420 ps: its tree was another draw on
  another placement.
- T32 placed and routed differently from T30 though only the grid changed (global routing left
  175 tracks over, against T30's 1,323), and missed by more. One draw each does not separate
  the grid's effect on the placement from the spread between draws that T29 and T30 showed
  (-102.2 against -56.6 ps before the routed repair).
- T33, on T30's grid, met setup and hold: step 1 repaired the ``test_mode`` nets, step 2 moved
  19 ``clk`` port registers of the response merge and the ten ``fclk`` registers above, and
  step 3 gave slices 1, 2 and 3 one buffer each (slice 0's buffer was taken out again).
  151,117 cells at the top, 68,528 of them buffers.
- T34, T36 and T37 changed only the grid on T33's flow and were stopped once the routed
  repair's first extraction had read their slack. Each placed differently from T33 (T36, with
  only M8 and M9 changed, ended global placement at 1,970,603 um of wire against T33's
  1,960,746 um) and missed by more than twice as much before the routed repair. The grid stays
  T30's (run record "Top static drop").
- T35 is T33's routed database with the routed repair's new margins: the flow is the same up to
  detailed routing, and its routed repair aims 5 ps above zero setup slack and keeps 10% of each
  slew limit in hand. Sign-off on T33 (T33S) had read setup -2.1 ps on one end into slice 3 and
  one pin 80 ps over the slew limit (``remap153062/B1``, 400 ps at SS, behind a 130 um wire).

Clock ECO on the routed top (T43 to T45)
========================================

The top's sign-off run T42S left the check clocks open on clock slew at TT: 117.08 ps against
60 ps, at 29 of 40,231 register clock pins, exactly the registers that step 2 above moves up
their branch (ten ``fclk`` registers of ``u_fill`` and ``u_writeback`` on
``clknet_3_2__f_fclk``, 109 to 117 ps; nineteen ``clk`` registers of the response buffer on
``clknet_13_60__f_clk``, 85 to 87 ps). Step 2 hangs them straight on a net that the tree builder
sized for a few buffer inputs.

Trials in the tree step
-----------------------

Each is the top's flow from the floorplan at four threads on the slice of the CI run of
c0313af (the slice of T42), timed by ``make ete_engine-route-timing``.

- T43: step 2 gave each group of moved registers a buffer of its own at the group's centre, and
  chose the net by its arrival plus the delay of the register's own leaf stage. That stage was
  82 ps for the ``fclk`` group, while the new buffer took some 25 ps: the group arrived at
  295.7 ps against a mean of 348.0 ps, 52 ps early, beyond ``fclk``'s port skew bar of 45.5 ps.
  The routed repair then took another course from T42's (it began at -63.9 ps against -61.7 ps
  and no round closed setup): setup -40.2 ps on 40 ends, none of them at a moved register. Not
  adopted.
- T44: the same with each group's net chosen by the arrival measured through a copy of its
  leaf buffer. No net above the ``fclk`` group came nearer than 54 ps early (293.7 ps), or
  67 ps late through a copy on the leaf's own input net (414.8 ps). Stopped after the tree
  step.

Both trials show what T34 to T37 showed: any change in the tree step sends the routed repair
down another course, and a single draw can lose 40 ps there. The fix therefore went after the
routed repair, where it changes only the clocks of the groups.

Change
------

``flow/ete_engine/clock_eco.tcl``, sourced after the routed repair's last round and before the
fillers (``ETE_ROUTED_ECO``; ``clock_eco.txt`` in the flow's reports):

- Groups: registers whose clock net also drives a clock buffer or inverter.
- Choice, on placement estimates: for each group, chains of one to three ``BUFx4f`` or
  ``BUFx12f`` (SLVT) at the centre of the group's clock pins, fed from the group's net or from a
  net above it whose driver is at most 150 ps earlier; the chain whose arrival at the group
  comes nearest the group's arrival before the ECO is built, so that the slack that the routed
  repair closed on stays where it was.
- Placement and routing: every other instance is locked while the new buffers are legalised;
  the nets whose pins changed lose their wires and are routed again by incremental global
  routing and detailed routing. ``make ete_engine-drc`` holds the ECO's router report
  (``5_3_clock_eco_drc.rpt``) to zero violations beside the detailed route's.

The flow up to the end of the routed repair is T42's, so the routed repair takes the same
course (its rounds in T45 read the same figures as in T42).

T45
---

The flow of commit b45689f (the ECO of 0153b54 differs only in where router violations are
counted), from the floorplan at four threads, 21 minutes:

- 10 ``fclk`` registers on ``clknet_3_2__f_fclk``: 329.8 ps with 177.6 ps of slew before (SS,
  placement estimates); one ``BUFx12f`` on the same net: 353.8 ps, 23.2 ps of slew.
- 19 ``clk`` registers on ``clknet_13_60__f_clk``: 545.2 ps with 124.4 ps of slew before; three
  ``BUFx4f`` below ``clknet_12_33_0_clk``: 541.7 ps, 35.8 ps of slew.

The nearest other chain for the ``fclk`` group came 42.5 ps early (3 x BUFx12f one net up). The
router left 0 violations on the changed nets, in 2 s.

=====================  ==================  ==================
routed, extracted      T42                 T45
=====================  ==================  ==================
setup, clk (SS)        +5.8 ps             +1.7 ps
setup, fclk (SS)       +72.1 ps            +92.1 ps
hold (SS / FF)         +8.4 / +4.6 ps      +10.0 / +4.6 ps
=====================  ==================  ==================

T45's worst setup path runs from ``pu_rsp_ready`` to ``u_response_merge.u_buffer.count[2]``, one
of the nineteen ``clk`` registers, now clocked 3.5 ps earlier; ``fclk`` gained 20 ps, since its
ten registers launch later.

Router check on a bad input
---------------------------

``make ete_engine-drc`` was run on a scratch clone of commit 0153b54 whose build held an empty
``5_route.odb`` (passed over with ``make -o``) and hand-written router reports, three times:

::

    both reports empty:
    PASS ete_engine router: no violations in 5_route_drc.rpt
    PASS ete_engine router: no violations in 5_3_clock_eco_drc.rpt            (exit 0)
    one line "violation type: Short" in the ECO's report:
    PASS ete_engine router: no violations in 5_route_drc.rpt
    FAIL ete_engine router: 1 violations in build/.../5_3_clock_eco_drc.rpt   (exit 2)
    the ECO's report removed:
    PASS ete_engine router: no violations in 5_route_drc.rpt
    FAIL ete_engine router: no report build/.../5_3_clock_eco_drc.rpt         (exit 2)

Slice clock lag (T46)
---------------------

T45 left two of the project's targets open, both from the slices' clock arrival (review finding
L11): slice 1's port registers were clocked 36.7 ps before the top's that face them at SS
(``make targets-check``, limit 30 ps), and flat timing missed hold at FF by 2.33 ps on eleven
``pu_gd_*`` inputs, whose budgets in the flat session count from the register nearest the mean
arrival of all registers, the slices' among them. The tree step's slice clock delay (step 3
above) balances slack into and out of each slice, not arrival, and gave slice 1 no buffer.

In T45's routed top, slice 1 kept the most setup slack out of it (+80.6 ps at SS, against +37.8
to +50.3 ps for the others) and +84.6 ps of hold into it at FF, so a buffer of some 35 ps at its
clock pin costs nothing that binds.

Change (``flow/ete_engine/clock_eco.tcl``, SLICE CLOCK LAG, in the same ECO): the four slices
share one layout, so their port registers stand at one latency behind their clock pins. Each
slice's lead is the mean clock arrival of the top's registers that face it less the arrival at
its clock pin (SS, placement estimates). A slice whose lead exceeds the smallest of the four by
more than ``ETE_SLICE_LAG`` = 20 ps gets ``BUFx4`` buffers at its clock pin, one more at a time
while each brings it nearer, up to six with those of the tree step. In T46 the leads were 267.0,
289.5, 268.3 and 272.4 ps; slice 1 got one buffer, which moved its clock pin 38.4 ps later.

T46 is the flow of commit 55902df's ECO and settings (the facing-register search of that commit
was moved into ``clock_branch.tcl`` after the run; its CI run builds the same final DEF), from the
floorplan at four threads, 22 minutes:

======================================  ==============  ==============
routed, extracted                       T45             T46
======================================  ==============  ==============
setup, clk (SS)                         +1.7 ps         +1.3 ps
setup, fclk (SS)                        +92.1 ps        +92.5 ps
hold at FF                              +4.6 ps         +4.6 ps
flat setup, SS                          +3.76 ps        +3.35 ps
flat hold, SS / FF                      +2.42 / -2.33   +7.97 / +1.90
level skew at SS, slices 0 to 3 (ps)    -6.9, -36.7,    -6.9, +5.6,
                                        -18.5, -26.1    -18.5, -26.1
level skew at FF, slices 0 to 3 (ps)    -20.8, -24.8,   -20.7, -2.3,
                                        -22.8, -30.0    -22.8, -30.0
top cells                               151,073         151,074
======================================  ==============  ==============

Flat timing and the targets check pass on T46 (run record "Flat timing of the engine", F06).
Slice 3 stands at -30.0 ps at FF, on the limit.
