Slice at full size (S01 to S03)
===============================

The slice was first synthesized as soon as its RTL was complete, and placed with the outline
that the specification's formula gives for that synthesis. The sizing parameter then went from
32 to 8 lanes, and the outline was sized again from the new synthesis before the next placement.

Synthesis
---------

=====================  ==========  ==========  ===========  ================  ============
run                    ``LANES``   cells       registers    cell area (um2)   estimate
=====================  ==========  ==========  ===========  ================  ============
S01                    32          73,395      17,588       10,998            -198 ps
S03                    8           64,257      15,139       9,592             -133 ps
S04                    8           62,373      15,649       9,491             -144 ps
S06                    8           62,124      15,628       9,480             -171 ps
=====================  ==========  ==========  ===========  ================  ============

S04 and S06 follow changes of the slice RTL at the same ``LANES``.

The cell area leaves out the memories (14,585 um2 by their Liberty). Synthesis keeps every
register of the RTL under its name, so the counts include registers that a free synthesis would
have joined.

At 32 lanes the slice had 17,588 flops, 367 to a chain on the 48 chains that the interface gives,
over the limit of 350. At 8 lanes it has 15,139, 315 or 316 to a chain.

Placement
---------

========  ===================  ==========  =========  ========  ==============  ============
run       core (um)            WNS (ps)    TNS (ps)   hold      utilization     chains
========  ===================  ==========  =========  ========  ==============  ============
S02       146.99 x 294.03      -2.6        -2.8       -3.0      65.3%           366 to 367
S03       142.83 x 285.66      +18.3       0          +3.6      65.1%           315 to 316
S04       142.83 x 285.66      -60.4       -9,537     +3.2      not taken       not taken
S05       150.55 x 271.08      +12.4       0          +3.6      not taken       325 to 326
S06       150.55 x 271.08      +6.7        0          +3.6      not taken       325 to 326
========  ===================  ==========  =========  ========  ==============  ============

S05 is the slice traded to 1:1.8 after the top's strip trial, and S06 the CI run at 08:30 with
the cell bar set again for the setup repair.

Timing is at the slow corner with ideal clocks and placement parasitics, from the functional
constraints with ``scan_en`` held low (``make ete_slice-timing``). Setup is repaired once after
detailed placement. Utilization counts placed cells, taps and memories over the core.

In S02 the two failing endpoints were inside one BF16 adder (``u_lanes.g_lane[28].u_add``, from
``u_lanes.beat_forward[28]`` to ``order_shift``). In S03 the worst paths are the sketch estimate
(``u_sketch.write1_value`` to ``u_sketch.estimate``, +18 ps) and the adder's operand order
(+18 ps).

S03, S05 and S06 pass every target of the floorplan check, and ``signoff run --early`` on the
placed DEF passes its lock, placement, exceptions, constrained and sdc items (SIGNOFF PARTIAL).
The first early run failed to read the DEF, because the density-limited soft blockage for the
revision B compare was written as ``+ SOFT + PARTIAL``, which the DEF reader refuses; the
blockage is now soft without a limit.

The timing views of the slice that the top reads are written from the placed database with
ideal clocks, so their arcs are estimates.

Clock tree (S09)
----------------

After the last CI run the slice was taken once through the clock tree step
(``make ete_slice-cts``, 51 s), to see the step's hook work. The tree reached the registers with
365 to 391 ps of latency, 26 ps of skew and at most 38 ps of slew. The hook then read the
constraints again and repaired against the tree::

    [INFO CTS-0901]  Latency 364.9 - 391.2 ps, skew 26.3 ps, largest slew at a register 38.1 ps
    final | ... |   -5.653 |      -36.3 |      9 | u_tracker.d_victim_id\[11\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 3182 hold buffers.

Setup ended 5.7 ps short on 9 endpoints, and hold was met with 3,182 buffers; how many of them
sit on scan hops, which the flow leaves free for this repair, was not counted. The hook was
changed during that run to propagate the clocks again after it reads the constraints, and a
second run in that form gave the same figures. What was not run: routing and any sign-off timing.
