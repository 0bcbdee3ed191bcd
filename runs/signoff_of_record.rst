Sign-off of record (REC3)
=========================

The sign-off of record is REC3, one ``make signoff SIGNOFF_REVISIONS=a SIGNOFF_FLAGS=--record``
(``FLOW_THREADS`` at its default of 4) from a clean clone of commit 5c2ef24 beside the project's
folder, so that the lock was compared, with an empty build folder. It rebuilt both levels of
revision A from committed files to GDS, ran the sign-off command on the slice and then on the
top, and then the project's own checks on the same layout. Nothing else ran beside it but
testbench simulations, one at a time on at most 4 threads. Revision B was left out of this run
(its runs are recorded in "Sign-off of revision B").

The make started at 07:41 and ended at 10:15 with ``SIGN-OFF PASS`` after 154 minutes 37
seconds: both levels at GDS at 08:08 (27 minutes), the slice's run from 08:08 to 08:38, the top's
from 08:38 to 10:08, and the project's checks in the last 7 minutes.

Layout
------

Both final DEFs are those of run T46 (the layout of commit 6d6b80d) and of REC1, byte for byte::

    0ec9131cc5dbaedc5a22ff128cacfb7e  ete_engine/results/asap7/ete_engine/base/6_final.def
    67ad9bda73fc786d322da04ba2a3bc63  ete_slice/results/asap7/ete_slice/base/6_final.def

Sign-off runs
-------------

::

    SIGNOFF PASS ete_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ete_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the figures. Both runs wrote their figures to
``runs/signoff.csv`` (25 for the slice, 26 for the top). They equal those that the separate runs
S25 and T46S had written on the same layout, so the file did not change.

======================================  ==================  ==================
figure (sign-off command)               ``ete_slice``       ``ete_engine``
======================================  ==================  ==================
setup slack, func, SS                   +11.50 ps           +3.47 ps
hold slack, func, FF                    +8.98 ps            +7.99 ps
static IR drop                          0.60%               1.72%
power (workload, TT)                    199.6 mW            975.5 mW
placed standard cells                   80,163              151,074
clock skew / port skew                  42.5 / 18.1 ps      80.9 / 31.9 ps
mutants, all / control                  90% / 75%           90% / 85%
line / branch coverage                  100% / 100%         100% / 99.76%
run time                                30 min              90 min
======================================  ==================  ==================

Project checks
--------------

=======================  ================================================================
check                    result
=======================  ================================================================
``ir-check``             PASS: 1.17% on VDD (8.22 mV), 1.52% on VSS (10.61 mV), limit 2%
``flat-timing``          PASS: setup +3.35 ps (clk, SS), +82.13 ps (fclk); hold +7.97 ps
                         (SS), +1.90 ps (FF)
``targets-check``        PASS with the misses that ``signoff/pending`` lists (both aspect
                         ratios); chains, channels, utilization, SLVT 15.9% and level skew
                         pass
scan flush, 6_final      PASS: 48 slice chains of 325 to 326 flops, 320 engine chains of 170
                         to 326
reset X check, 6_final   PASS
router reports           PASS: no violations (slice; top and its clock ECO)
equivalence              EQUIVALENT at both levels (slice 18 s, engine 119 s, 1.4 GB each)
routed timing            slice setup +3.8 ps (SS), hold +8.5 ps (FF); top clk +1.3 ps,
                         fclk +92.5 ps, hold +4.6 ps
floorplan check          PASS at both levels, with the two aspect ratios listed in
                         ``signoff/pending``
worst paths              written (see "Worst paths")
=======================  ================================================================

Earlier attempts
----------------

REC2 was the same command on a clean clone of commit bc69145, started at 06:31. Both levels were
at GDS by 07:02, with the same DEFs. At 07:07 the slice's run lost the router's rule check of one
tile ("openroad exited with -9") to the kernel's out-of-memory killer, with 4 GB of the machine's
47 left. Beside it ran a mutant run of the testbench and sign-off runs in the project's working
folder, started by dry runs of ``make signoff`` (``make -n`` still executes a recipe that calls
make, and the sign-off recipe does). REC2 was stopped at 07:40, before the slice's verdict, and
REC3 was started from a new clone.

REC1 was the same command on a clean clone of commit 63b4300, on a machine shared with other
runs.

REC1, first invocation
~~~~~~~~~~~~~~~~~~~~~~

The make took 128 minutes 46 seconds and ended ``SIGN-OFF FAIL: ete_slice ete_engine
targets-check``. Both sign-off failures came from the machine, not from the design: other runs
on the machine (a CI rehearsal and the revision B sign-off of the slice) took the memory, and
the kernel's out-of-memory killer stopped the sign-off command's processes::

    Out of memory: Killed process 20296 (openroad.bin) ... anon-rss:8261560kB
    Out of memory: Killed process 24831 (python3) ... anon-rss:13578756kB

- The slice's run passed 27 checks and failed routing on one item, the router's rule check of
  one tile: "openroad exited with -9". Its verdict was ``SIGNOFF FAIL ete_slice (not signed
  off): 27 passed; failed: routing``.
- The top's run was killed after 2,088 s, once 22 checks had passed (lock, size, structure,
  placement, bench, design, coverage, grid, equiv, crossings, rtl, gatesim, parasitics,
  electrical, slack, corners, macros, mutants, power, ir). It gave no verdict.

The project's checks on the same layout:

=======================  ================================================================
check                    result
=======================  ================================================================
``ir-check``             PASS: 1.17% on VDD (8.22 mV), 1.52% on VSS (10.61 mV), limit 2%
``flat-timing``          PASS: setup +3.35 ps (clk, SS), +82.13 ps (fclk); hold +7.97 ps
                         (SS), +1.90 ps (FF)
``targets-check``        FAIL on the two aspect ratios only (see below); chains, channels,
                         utilization, SLVT 15.9% and level skew pass
scan flush, 6_final      PASS: 48 slice chains of 325 to 326 flops, 320 engine chains
reset X check, 6_final   PASS: 1,431 checks, 0 unknown
router reports           PASS: no violations (slice; top and its clock ECO)
equivalence              EQUIVALENT at both levels
routed timing            slice setup +3.8 ps (SS), hold +8.5 ps (FF); top clk +1.3 ps,
                         fclk +92.5 ps, hold +4.6 ps
floorplan check          PASS, with the two aspect ratios listed in ``signoff/pending``
worst paths              written (see "Worst paths")
=======================  ================================================================

The targets check failed because ``signoff/pending`` listed the aspect ratios under the floorplan
check's keys only, and the targets check also counted a listed miss as a failure. Commits
7e776db and 3c137e6 add its own rows and let it pass where every miss is listed, as the floorplan
check does. Run again on REC1's figures it reads ``targets PASS, with the misses that
signoff/pending lists: targets/ete_slice/aspect, targets/ete_engine/aspect``, and with an empty
pending list it fails on both.

REC1, second invocation
~~~~~~~~~~~~~~~~~~~~~~~

The layout and the project's checks stood, so only the two sign-off runs were started again in
the same clone and build, with the commands that ``make signoff`` runs (``signoff run
signoff/ete_slice.toml --record --out build/signoff/ete_slice``, then the top's likewise). Both
were killed by the out-of-memory killer again:

- At 04:00 the slice's run alone, beside a CI rehearsal, was killed after 6 minutes.
- At 04:12 the slice's and the top's runs started side by side with nothing else of ours beside
  them, and both were killed at 04:39, the slice's after macros and crossings, the top's after
  bench and placement (``Killed process 17929 (python3)`` and ``Killed process 13721
  (python3)``). The two runs together need more than the machine's 47 GB: each spreads its
  timing, power and routing tools over many processes of 1.3 to 3.4 GB.

So REC1 gives no verdict for either level, and the design stays "passed sign-off in separate
runs" (slice S25 and S27, top T46S on the same layout). REC1 confirms that the committed files
rebuild that layout exactly and that every project check passes on it. It wrote no figures, so
``runs/signoff.csv`` keeps those of S25 and T46S. The next record run must
have the machine to itself: ``make signoff`` runs the slice and then the top, one at a time, as
T46S did alone in 95 minutes.

Worst paths
-----------

``make worst-paths`` wrote the 20 worst endpoints of each path group, setup and hold at SS and
FF in both modes, on the parasitics that REC3's sign-off runs extracted (``runs/worst_paths_rec3.txt``,
generated by that target; it equals REC1's line for line). The timing session applies
the constraints as the flow does, so its slack differs slightly from the sign-off command's
(top setup +3.88 ps here, +3.47 ps in REC3's run, on the same path).

==========  =====  ======  ======  ==========  ==========  ======================
level       mode   corner  check   group       worst ps    paths on a slice pin
==========  =====  ======  ======  ==========  ==========  ======================
ete_engine  func   SS      setup   clk         +3.88       2 of 20
ete_engine  func   SS      setup   fclk        +98.88      0 of 20
ete_engine  func   SS      hold    clk         +6.62       0 of 20
ete_engine  func   FF      hold    clk         +4.12       0 of 20
ete_engine  func   FF      hold    fclk        +6.99       0 of 20
ete_engine  shift  SS      setup   clk         +6336       20 of 20
ete_slice   func   SS      setup   clk         +7.50       (the slice's own)
ete_slice   func   FF      hold    clk         +8.97       (the slice's own)
==========  =====  ======  ======  ==========  ==========  ======================

At the top the worst setup paths run from ``pu_rsp_ready`` into the response buffer's count and
from ``fab_fill_valid`` into the fill credits, and the worst hold paths from the lookup and
gradient ports into their first registers, none through a slice. Two of the 20 worst ``clk``
setup paths cross a slice pin: slice 1's ``scan_out[4]`` to the engine's ``scan_out[180]`` (+5.58
ps), a feed-through that revision B does not touch, and slice port 3's ``lk_id_q[0]`` into slice
3's ``lk_id[0]`` (+15.55 ps), whose required time comes from the slice's view. In shift mode
every one of the 20 worst setup paths leaves a slice's scan output, with over 6 ns to spare.
Revision B changes the slice's views only in the margin logic, which has no slice pin. Its flat
timing with revision A's top (``make revb-flat-timing``) gives setup +2.06 ps and hold +1.36 ps
at FF, against +3.35 ps and +1.90 ps here (run record "Sign-off of revision B").
