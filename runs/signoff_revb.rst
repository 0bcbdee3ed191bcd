Sign-off of revision B
======================

Revision B's levels ran in the build of the record run REC3, after it had ended, with the
commands that ``make signoff`` runs for revision B. The clone was first brought to commit
b4a9ea9, whose ECO (R07) rebuilt revision B's slice from REC3's routed slice of revision A into
the same database as the trial that found it (``6_final.odb`` ``9f6735f9``), and whose top of
revision B is REC3's routed top with its GDS merged around that slice.

Slice (SB1)
-----------

``signoff run signoff/ete_slice_revb.toml --record`` ran from 10:18 to 10:50::

    SIGNOFF FAIL ete_slice-revb (not signed off): 28 passed; failed: design; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  design       13 of 14 items passed, 284 s
            fail bench/runs: 13 runs (at most 12)

Every other check passed. The slew misses of R01 are gone (``electrical`` 13 of 13), and the
ECO's goals read ``eco_cells_changed`` 148 (at most 150) and ``cells_moved`` 0 (at most 400),
as ``make revb-counts`` counts them. The one failure is in the design description: revision B's
ran revision A's twelve runs and the margin run, and the sign-off command's bench takes twelve at
most. Commit 909477d moves the margin cases to the end of revision B's directed run, after a reset of both
clocks, and all twelve runs pass on revision B (``make revb-sim``). The slice's run was not
repeated after that commit.

======================================  ==================  ==================
figure (sign-off command)               revision A (REC3)   revision B (SB1)
======================================  ==================  ==================
setup slack, func, SS                   +11.50 ps           +11.07 ps
hold slack, func, FF                    +8.98 ps            +8.98 ps
static IR drop                          0.60%               0.60%
power (workload, TT)                    199.6 mW            199.7 mW
placed standard cells                   80,163              80,273
clock skew / port skew                  42.5 / 18.1 ps      42.5 / 18.1 ps
mutants, all / control                  90% / 75%           93% / 80%
line / branch coverage                  100% / 100%         99.84% / 99.81%
cells added, resized, moved, removed    (start)             142, 6, 0, 32
======================================  ==================  ==================

The runs wrote their figures to ``runs/signoff.csv`` under ``ete_slice-revb``.

Top (TB1)
---------

``signoff run signoff/ete_engine_revb.toml --record`` started at 10:51, after the clone had been
brought to commit 773e32a so that the design description had twelve runs, and was stopped at
12:19 before its verdict, since the day's work had to land. The checks that had ended by then::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 94 s
    ERROR frozen       0 of 1 items passed, 102 s
    PASS  placement    4 of 4 items passed, 129 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  crossings    6 of 6 items passed, 246 s
    PASS  design       14 of 14 items passed, 258 s
    FAIL  grid         5 of 7 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  rtl          6 of 6 items passed, 554 s
    PASS  gatesim      24 of 24 items passed, 824 s
    PASS  electrical   13 of 13 items passed, 921 s
    PASS  parasitics   3 of 3 items passed, 934 s
    PASS  slack        42 of 42 items passed, 944 s
    PASS  corners      11 of 11 items passed, 945 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  macros       15 of 15 items passed, 1251 s
    PASS  power        4 of 4 items passed, 1805 s
    ERROR ir           0 of 2 items passed, 1806 s
    PASS  routing      6 of 6 items passed, 3676 s
    PASS  drc          3 of 3 items passed, 4344 s

The timing audit (exceptions, clocks, constrained, sdc) and lvs had not ended; levels and goals
were not judged. Grid failed and ir could not run because the configuration had no supply bumps
(``power.sources``), and frozen refused a start equal to the final layout: the table started
from revision A's final DEF, which the top of revision B copies unchanged. Commit 8148031 writes
the bumps into it as into revision A's configuration and drops the table. The levels check would
also have failed, since the slice's run SB1 did not pass.

The run's timing reports give the same worst slacks as REC3's top run, setup +3.5 ps at SS and
hold +8.0 ps at FF in func mode, since revision B's slice views differ from revision A's only
inside the slice.

Project checks
--------------

The counts, router check, equivalence and scan flush ran in the scratch clone of the trials
(run record "Revision B read-back slew"), flat timing and targets in a clone of commit 3c03980 on
REC1's build, whose layouts are REC3's byte for byte, each on the same revision B slice
(``6_final.odb`` ``9f6735f9``, also rebuilt so in REC3's build and by CI):

=========================  ================================================================
check                      result
=========================  ================================================================
``make revb-counts``       PASS: 142 added, 6 resized (148 against 150), 0 moved, 32 removed,
                           margin reset value 2, compare +3.3 ps setup, +58.7 ps hold
``make revb-drc``          PASS: no router violations
equivalence                EQUIVALENT to the patched RTL
scan flush                 PASS: 48 chains of 325 to 330 flops
``make revb-flat-timing``  PASS: setup +2.06 ps (clk, SS), +82.13 ps (fclk); hold +6.68 ps
                           (SS), +1.36 ps (FF)
``make revb-targets-check``  PASS with the two listed aspect ratios; 472,166 cells, SLVT
                           15.9%, level skew at FF -20.7, -2.3, -22.7, -29.9 ps
=========================  ================================================================

Flat timing loses 1.29 ps of setup and 0.54 ps of FF hold against revision A (+3.35 ps and
+1.90 ps in REC3), on paths that the new cells' loads and the resized cells touch. The worst
setup and hold endpoints were not compared path by path.
