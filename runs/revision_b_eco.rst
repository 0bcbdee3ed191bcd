Revision B layout ECO (R01)
===========================

Revision B's slice was made by ``make revb-eco`` from revision A's routed slice of commit
6d6b80d (run T46's layout, its results folder copied into our build), with the RTL patch of
e8f7b9c. The stage took 1 minute 46 seconds at 4 threads, counts and router check included.

Patch
-----

The patched RTL was synthesized with the flow's own rule, and both netlists were compared by
register name at every register, clock gate, memory input and output (18,864 endpoints). 29
endpoints differ: the 24 new flops (``u_config.margin``, ``u_tracker.wait_margin``,
``u_tracker.d_margin``), ``u_config.response_value[7:4]`` (function) and ``u_tracker.e_beats``
(it reads ``d_margin``). Their cones were copied from the patched synthesis, stopping at nets of
the routed slice that carry the same function (40 nets reused, each proved on every value of its
sources, at most 20 of them). Lines of the patch log::

    PATCH 29 endpoints changed, 24 flops and 114 cells added (130 copied, 16 inverters taken out),
      40 nets of the layout reused (0 by random patterns alone), 5 pins reconnected
    [INFO FLW-0205] Sweep: 32 cells removed.
    COMPARE PASS: 18864 endpoints, 0 differ, 0 missing

The first copy had 130 cells, 45 of them inverters, and with its 24 flops went over the limit
(154). Most inverters turned a new flop's ``QN`` back to its value. Each new gate now takes, where
the library has one, a cell that reads the complements already at hand, which took out 16.

Timing
------

The synthesis relaxes the clock for the whole slice (its worst path, a sketch write mask, misses
by 905 ps), so the copied adder is a ripple of ``FAx1`` cells with an inverter after each carry.
With the patch routed and no repair, the compare missed by 193.5 ps at SS:

=========================  ===========  ===========
path (SS setup, ps)        no repair    R01
=========================  ===========  ===========
compare (``e_beats``)      -193.5       +4.5
read-back (bits 7:4)       -152.8       +32.7
``margin``                 +11.7        +44.6
``d_margin``               +31.4        +89.4
``wait_margin``            +75.6        +90.4
=========================  ===========  ===========

A repair at the clock's own period changed nothing: the router's repair took the target as out of
reach (RSZ-9960). Repaired at periods stepping down from 880 ps to 680 ps, the paths closed, but
the cost depended on what the repair was let touch:

====================================================  =====  =======  =====  ============
repair of the routed patch                            added  resized  moved  added+resized
====================================================  =====  =======  =====  ============
every cell free                                       3      16       1035   157
cells of revision A under dont_touch                  22     0        0      160
free within 6 um of a new cell, margin 5 ps           3      16       2      157
as above, no buffering, margin 3 ps, finer steps      0      12       2      150
====================================================  =====  =======  =====  ============

A placement that left the new flops out of the pull of all new logic, and a reach of 3 or 10 um,
ended with 541 to 680 cells changed. Leaving them out only for the logic that feeds revision A's
registers gained nothing (153). R01 keeps the last row of the table. The repair
ends with +3.3 ps on its own extraction and the counts read +4.5 ps on the flow's final one.

Results
-------

``make revb-counts`` and ``make revb-drc`` on R01::

    cells added 138, resized 12: 150 against at most 150
    cells moved 2 against at most 400
    cells removed 32
    fillers and taps: 194 removed, 269 added, 0 moved
    reset value of u_config.margin: 2 (specification: 2)
    slack setup compare: +4.5 ps, worst of 1 pins (u_tracker.d_margin[0]$_DFF_P_/QN to u_tracker.e_beats$_DFF_P_/D)
    slack hold compare: +59.3 ps, worst of 1 pins (u_tracker.d_victim_valid$_DFF_P_/QN to u_tracker.e_beats$_DFF_P_/D)
    PASS ECO counts
    PASS ete_slice_revb router: no violations in 5_route_drc.rpt

=======================================  ======================================
figure                                   R01
=======================================  ======================================
cells added or resized                   150 (limit 150)
cells moved                              2 (limit 400)
compare setup at SS                      +4.5 ps
compare hold at FF                       +59.3 ps
worst hold of the new flops at FF        +45.8 ps (``wait_margin``)
router violations                        0
equivalence with the patched RTL         EQUIVALENT, 24 s, 1.6 GB
scan flush                               PASS, 48 chains of 325 to 330 flops
slice WNS, flow report (WC, setup)       +3.3 ps (revision A: +3.8 ps)
slice worst hold, flow report (BC)       +8.5 ps (revision A: +8.5 ps)
=======================================  ======================================

The new flops joined 24 clock leaves of at most 56 sinks and no clock buffer was added. Each went
into the chain of its nearest scan flop, directly ahead of it, and ``make revb-scan-flush`` read
the new chain report and passed on all 15,652 scan flops. The sign-off command's own count
agrees: ``cells_added`` 138, ``cells_resized`` 12, ``cells_moved`` 2, ``cells_removed`` 32.

A second run of the stage at 2 threads in a scratch folder gave the same repair, cell for cell,
and the same chain report.

The counting script was seen to fail on two bad inputs. A copy of R01's database with 401 cells
moved 54 nm::

    cells moved 403 against at most 400
    FAIL ECO counts: moved          (exit 1)

and a database that does not exist::

    FAIL no database /tmp/heco/none.odb          (exit 1)

Sign-off
--------

``signoff run signoff/ete_slice_revb.toml --out build/signoff/ete_slice_revb`` was started four
times on R01's layout. The machine was shared with full sign-off runs of both levels and with
mutant runs, and the first three were ended by the kernel's out-of-memory killer (the sign-off
driver held 7 to 9 GB) before their verdict. What they had printed by then:

============  =============================================  ==========================
check         lines                                          run
============  =============================================  ==========================
frozen        PASS 7 of 7 (``cells_added`` 138, ``resized``   2, 3
              12, ``moved`` 2, ``removed`` 32)
equiv         PASS 6 of 6                                    2, 3
rtl           PASS 7 of 7 (12 of 50,178 points rest on       2
              random cycles, in ``u_tracker.delta_set``)
lvs, grid     PASS 7 of 7 each                               2, 3
routing       PASS 6 of 6                                    2
placement     PASS 4 of 4                                    2, 3
structure,    PASS                                           2, 3
crossings,
design, size
bench         PASS 15 of 15                                  1, 2
coverage      PASS 3 of 3                                    1, 2
power         PASS 3 of 3 (run 3: ERROR, the activity         2
              bench did not build while memory ran out)
macros        PASS 15 of 15                                  1
============  =============================================  ==========================

The fourth run, on a machine that had been emptied, printed among others::

    PASS  frozen       7 of 7 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  slack        36 of 36 items passed, 365 s
    PASS  corners      11 of 11 items passed, 366 s
    FAIL  electrical   11 of 13 items passed, 358 s
            fail slew/func/SS: 11 pins over; worst revb_cell_2/C2 0.3449 ns (at most 0.32), _069229_/A 0.334 ns (at most 0.32)
            fail slew/shift/SS: 11 pins over; worst revb_cell_2/C2 0.3449 ns (at most 0.32), _069229_/A 0.334 ns (at most 0.32)

The run ended ``FAIL``: every check passed (lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals) but electrical,
and record, which asks for a run with ``--record`` ("runs/signoff.csv has no row for
ete_slice-revb"); antenna, rebuilt, levels and faults were N/A. The goals read the ECO's own
counts: ``eco_cells_changed`` 150 (at most 150) and ``cells_moved`` 2 (at most 400).

The slice of revision B is therefore not signed off. The slew misses are on the nets from
``u_config.installs`` to the read-back cells of bits 7:4. These cells stand between the margin
flops and ``u_config.response_value``, about 100 um from the ``installs`` flops, whose ``SDFHx1``
drivers can't be resized (scan flops are barred from the repair). The repair with buffering put
3 buffers on exactly these nets (``load_slew34314`` to ``load_slew34316``, on ``installs[6:4]``),
which took the count to 153. R01 dropped buffering to meet the count and lost them. The cure
that we see is to place the read-back cells beside ``response_value``, so that the long wire is
the margin flops' own, which the patch can size. Both placements of that kind that we tried
moved the whole repair (see Timing), so this is left open with the figures above.

Open
----

R01 was replaced by R07 (run record "Revision B read-back slew (R02 to R07)"), which cures the
slew misses below with four buffers and counts 148 cells. What stood open at R01:

- Sign-off of the slice of revision B failed on ``electrical``: 11 pins over the 320 ps slew
  limit at SS (worst 345 ps), see Sign-off.
- The ECO used the whole limit of 150 cells added or resized.
- The compare met setup by 4.5 ps. The repair's outcome moved by hundreds of cells between
  nearby settings, so a rebuilt revision A can need another setting. This still holds for R07.
- The [frozen] exceptions of ``signoff/ete_slice_revb.toml`` named the cells that R01 removed and
  moved. A run on another start removes other cells and must list them. This still holds.
- The top of revision B was merged around revision B's slice (``make revb-top``, on a copy of
  T46's routed top) but not signed off.
- ``make signoff`` did not run revision B's levels, and R01 ran in a build whose revision A slice
  was copied from another checkout. ``make signoff`` now builds and signs off both revisions.
