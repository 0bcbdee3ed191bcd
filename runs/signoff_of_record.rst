Sign-off of record (REC1)
=========================

The sign-off of record is one ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4`` from a
clean clone of commit 63b4300 beside the project's folder, so that the lock was compared, with
an empty build folder. It rebuilt both levels from committed files to GDS and then ran the
sign-off command on the slice and the top, and the project's own checks on the same layout.

Layout
------

The build started at 02:01 and had both levels at GDS at 02:38. Both final DEFs are those of run
T46 (the layout of commit 6d6b80d), byte for byte::

    0ec9131cc5dbaedc5a22ff128cacfb7e  ete_engine/results/asap7/ete_engine/base/6_final.def
    67ad9bda73fc786d322da04ba2a3bc63  ete_slice/results/asap7/ete_slice/base/6_final.def

So every layout figure of T46 (cells, areas, slacks of the flow) is also REC1's.

First invocation
----------------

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

Second invocation
-----------------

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
FF in both modes, on the parasitics that REC1's sign-off runs had extracted before they were
stopped (``runs/worst_paths_rec1.txt``, generated by that target). The timing session applies
the constraints as the flow does, so its slack differs slightly from the sign-off command's
(top setup +3.88 ps here, +3.47 ps in T46S, on the same path).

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
Revision B changes the slice's views only in the margin logic, which has no slice pin, so none
of the listed paths should move by more than the views' small differences. That was not
measured, since revision B's top was not timed.
