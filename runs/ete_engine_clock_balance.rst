Top clock balance after the tree (T31 to T37)
=============================================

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
