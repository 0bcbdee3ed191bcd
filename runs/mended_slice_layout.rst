Layout of the mended slice (B01, L01 to L10, P23)
=================================================

The lanes' forwarding (commit 460fd75) and the ageing start (commit 3b349b4) changed the slice's
RTL, so both levels were laid out again from synthesis. The machine had also been replaced, and
its router is a later release, so run B01 rebuilt the unchanged RTL of commit be0827e first, for
a reference on the same programs. Every run is ``make`` of the named targets at 4 threads
(``FLOW_THREADS=4``) in a clone of its own, each with an empty build or a copy of an earlier
run's slice. Timing is the project's routed check (``make LEVEL-route-timing``: setup at SS,
hold at FF, the flow's final extraction); the overflow is global routing's count of gcell edges
over their adjusted capacity.

=====  ===============================================  ==========  ===========  ========  =========
run    change                                           slice       top          top       top
                                                        setup/hold  overflow     setup ps  hold ps
                                                        ps          (edges)      (ends)    (SS)
=====  ===============================================  ==========  ===========  ========  =========
B01    RTL of be0827e (before the mends)                --          127          +1.3      --
L01    mended RTL, flow unchanged                       +4.6/+25.5  3,118        -133.8    -27.9
                                                                                 (1,008)
L02    L01, slice port setup repaired 60 ps beyond the  +2.8/+6.6   5,034        not run   --
       budgets                                                                   (-27.3
                                                                                 placed)
L03    L01, the same 100 ps beyond                      +2.5/+9.6   4,928        -87.1     +29.2
                                                                                 (598)
L04    L03, top placement density 0.64                  as L03      3,181        -51.6     +15.2
                                                                                 (167)
L05    L03, top placement density 0.60                  as L03      1,258        -60.9     +20.0
                                                                                 (83)
L06    L04, routed repair run again after the clock     as L03      3,181        -2.3 (1)  +16.1
       ECO
L07    L06, M7 over the slices every 5.4 um (P23)       as L03      not read     -0.1 (1)  +10.1 FF
L08    L06 with setup repair priced at 20% of area per  +10.3/      314          not        --
       1% of period (``set_opt_config -area_per_period  +10.5                    finished
       20``), both levels
=====  ===============================================  ==========  ===========  ========  =========

L07 is the slice of L03 and the top with every change above (commit dbbe950). L09 is L07 with
the top's port register clock ECO (section "Port register clock ECO"), and L10, the layout of
this tree, is L09 with the top's input port ECO (section "Input port ECO (L10)").

What the runs show:

- With the lanes' forwarding the slice's port arcs moved by up to 183 ps either way, and the worst
  of each port group grew: ``rq_id`` clock to output from 620.4 to 712.3 ps, ``scan_out`` from
  578.4 to 622.4 ps, ``lk_id`` setup from 109.6 to 131.8 ps (slow view, largest slew and load).
  The slice met its own 200 ps budgets, but the top's side of these paths takes more than 200 ps
  wherever its register stands away from the slice's pin (``g_port[2].u_port.lk_id_q[7]`` to
  ``u_slice_2/lk_id[7]``: six buffers, 249 ps), and the top's balance of the slices' clock pins
  left slices 0 and 3 short both ways (into -43.5 and -42.0 ps, out of -55.8 and -38.6 ps in
  L01). Repairing the slice's port setup 100 ps beyond the budgets in the flow (L03) brought every
  group's worst arc below B01's but ``scan_out`` (592.1 ps) and left the slice's own closure
  (+2.5 ps). Sign-off keeps the 200 ps budgets.
- The top then failed on its own paths. Global routing of L03 overflowed 4,928 gcell edges, 3,299
  of them on M2 in the strip, against B01's 127, and the routed repair, which reads the routed
  extraction at -91.6 ps, had every round of buffers undone for the router violations around them
  ("The wires are crowded"). At a density of 0.64 (L04) the overflow fell to 3,181 edges and the
  repair closed to +5.0 ps; at 0.60 (L05) to 1,258 edges and +2.7 ps.
- L04 and L05 then lost 54 and 63 ps after the repair. The routed clock ECO
  (``flow/ete_engine/clock_eco.tcl``) puts buffers at the clock pins of the slices whose lead over
  their facing registers exceeds the least by 20 ps, for the level skew target, and ran after the
  last repair: in L04 slices 0 and 3 got two buffers each and slice 0's outputs missed by 51.6 ps.
  L06 runs the routed repair again after the ECO: -50.6 ps became +0.14 ps on the repair's
  extraction and -2.3 ps on the final one, at one clock-gate enable
  (``u_response_merge.u_out_gate``). The placed check of L06 reads -14.2 ps on slice 1's
  ``scan_out`` paths to the top's ports, before the chains are stitched again along the tree.

- L06's last miss is one input port path, ``pu_rsp_ready`` to the enable of
  ``u_response_merge.u_out_gate``; in L07 it reads -0.1 ps. A finish-stage ECO that let setup
  repair swap cells of the same footprint left 215 nets open on the final extraction (RCX-0577)
  and was dropped. A swap of each cell on the paths under 3 ps to the same cell of a faster
  threshold voltage found no path there, since its reading of the port budgets differed from the
  routed check's. Both ends stay in ``signoff/pending`` (placed -14.2 ps, routed -0.1 ps).
- L08 priced area lower in every repair, following the router's own note (RSZ-9933: "further steps
  gained less than they cost"). Global routing of its top overflowed only 314 edges, but revision
  B's ECO on its slice left the compare at -55.5 ps, against +6.8 ps on L03's slice (R12 in the
  run record of revision B), and it was not taken; its top was stopped before the finish.

Static drop at SS
-----------------

With the power corner at SS the sign-off command's drop check of B01's top read 1.85% on VDD and
2.034% (12.8 mV) on VSS against the top's 2%, at slice 3's supply pins (561.492, 261.333) um,
where it feeds each slice's power in at the middle of each M6 pin; the slice at 0.64% (4.0 mV)
against its 1%, with 192.8 mW at SS. The check's current map near that pin showed the current
leaving the pin's middle on the one M7 strap that flanks it and running 2 to 8 um along M8 to the
M9 straps. Two changes were judged on B01's layout:

====  ====================================================================  ========  =========
run   grid and bumps                                                        VDD       VSS
====  ====================================================================  ========  =========
B01   pads fed at three points on each M9 strap under them                  1.85%     2.034%
B01   pads fed at eight points 2 um apart, the pad's whole contact          1.835%    2.022%
P23   M7 over each slice every 5.4 um in place of 10.8 um, eight points     1.694%    1.950%
====  ====================================================================  ========  =========

P23 is the top of B01 with ``flow/ete_engine/pdn.tcl`` changed, run again from the clock tree on
(the grid is completed after placement), and the check at 943.5 mW (12.28 mV). Both changes are
in the flow.

Sign-off at SS
--------------

The slice of L07 passed sign-off at SS (run SA1, ``signoff run signoff/ete_slice.toml --record``,
about 35 minutes beside a CI rehearsal)::

    SIGNOFF PASS ete_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup +7.7 ps at SS, hold +9.5 ps at FF (mode func), drop 0.64% on VDD (4.0 mV) and 0.61% on VSS,
    192.2 mW at SS of which 156.7 mW in its memories, utilisation 67.0%, 80,525 placed cells

The top's run TA1 (``signoff run signoff/ete_engine.toml --record``) started after it with the
slice's 192.2 mW in its configuration. It passed 21 checks, slack among them (setup +0.9 ps at
SS and hold +8.4 ps at FF in mode func, from its own reports), drop (1.69% on VDD, 1.94% on VSS
at SS), power, electrical, lvs, equivalence and gate-level simulation, and then ended with
``ERROR sdc`` when the machine's disk filled with the trial builds above; sdc, drc, routing, the
timing audit and the verdict gave no result. Revision B's slice run, started beside it, was
killed when the machine ran out of memory.

The same run, TA2, alone on L07 (about 110 minutes)::

    SIGNOFF FAIL ete_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen,
    antenna, rebuilt, faults, record
    fail port_skew/func/SS/clk: 0.043468 ns (at most 0.034),
    u_engine_registers.lost_writes_q[4]$_DFF_P_/CLK at 0.4946, mean 0.4512; 2 of 2140 port registers over

The two registers over are the last of two scan chains, ahead of ``scan_out[83]`` and of another
chain end (``u_engine_registers.resent_read_q``, 39.4 ps). The balance after the tree moves only
the registers behind the data ports, and the chains are stitched again along the tree after it,
so a chain's last register can stand on a late leaf; sign-off counts it as a port register of
``scan_out`` in mode func too. Every other check passed, the levels check among them (it found
SA1's verdict).

Port register clock ECO (L09)
-----------------------------

L09 is L07 with the final stage's new ECO (``flow/ete_engine/port_clock_eco.tcl``, commit
c79c290): each port register clocked more than 34 ps (late arrival at SS, extracted) after its
clock's mean goes onto the leaf of a nearby register clocked near the mean, on the same branch
top, if that leaf's registers keep 8 ps of slack with the added wire on placement estimates, or
else onto a chain of new clock buffers. Three drafts were judged on a copy of L07 before it:

- every port register later than 20 ps on a new buffer below a net of its own branch, chosen on
  placement estimates: it found 19 registers past 20 ps where sign-off had two past 34 ps, gave
  12 groups buffers chosen on estimated arrivals that came out up to 35 ps off after extraction,
  and left the two late ones where they were;
- the nearest leaf clocked near the mean: ``lost_writes_q[4]`` went onto the leaf of
  ``g_port[2].u_port.ro_hot_q[0]`` 25.8 um away, which the new wire made 11.5 ps later, and a
  path from that register to ``u_response_merge.out_row_q[5]`` fell to -4.8 ps;
- leaves whose registers keep 15 ps of slack before the move: none near ``lost_writes_q[4]``.

The ECO as committed moved ``resent_read_q`` onto ``clknet_leaf_132_clk`` (18.4 um, the leaf's
registers left with 8.4 ps) and ``lost_writes_q[4]`` onto ``clknet_leaf_125_clk`` (37.2 um,
8.1 ps left), at 490.1 and 504.1 ps against a mean of 483.7 ps (late arrivals at SS, extracted;
47.3 and 43.3 ps after it before); the farthest port register is now 33.0 ps after the mean on
that measure. It added no cell. The flow's routed timing of L09 equals L07's (clk -0.1 ps on the
one pending end, fclk +7.0 ps, hold +10.1 ps at FF), the router left no violation in its report
(``make ete_engine-drc``), the top's final netlist was proved equivalent to the RTL, and its
scan chains flush at gate level (``make scan-flush GATES_STAGE=6_final``). Before the ECO the
flow's stages up to routing were run again from the floorplan (their stamp had kept the grid
change of L07 out) and gave L07's ``5_route.odb`` byte for byte.

The top's sign-off on L09 (run TA3, ``signoff run signoff/ete_engine.toml --record``, alone
but for a CI rehearsal and the project's checks in its first hour, about 105 minutes)::

    SIGNOFF PASS ete_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup +0.9 ps at SS (u_slice_3/ro_data[117] to g_port[3].u_port.ro_data_q[117]), hold +8.4 ps
    at FF (mode func); drop 1.69% on VDD (10.6 mV) and 1.94% on VSS (12.2 mV) at SS; 937.2 mW;
    port_skew/func/SS/clk 26.2 ps (at most 34, 0 of 2140 over), fclk 14.8 ps (at most 45.45);
    clock-pin slew at TT at most 44.5 ps (at u_engine_registers.lost_writes_q[4], the moved register)

Its levels check found SA1's verdict. The project's own drop check on L09 (``make ir-check``,
with TA3's powers) read 1.44% on VDD (9.07 mV) and 1.82% on VSS (11.48 mV) of 0.63 V.

Revision B's slice, alone (run SB1, ``signoff run signoff/ete_slice_revb.toml --record``,
about 30 minutes)::

    SIGNOFF PASS ete_slice-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup +6.4 ps at SS, hold +9.5 ps at FF, 192.25 mW, 140 cells changed by the ECO

Its first start beside TA2 was killed when the machine ran out of memory.

Revision B's top, L09's top around revision B's slice (``make revb-top``), alone but for the
project's checks (run TB1, ``signoff run signoff/ete_engine_revb.toml --record``, about 105
minutes)::

    SIGNOFF PASS ete_engine-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup +0.8 ps at SS, hold +8.3 ps at FF (mode func); drop 1.69% on VDD (10.6 mV) and
    1.94% on VSS (12.2 mV) at SS; 937.2 mW; port_skew/func/SS/clk 26.2 ps (at most 34)

Its levels check found SB1's verdict.

Project checks on L09
---------------------

``make targets-check`` and ``make flat-timing`` on L09 (4 threads, both levels' final databases
and extractions):

====================================  =====================================================
check                                 L09
====================================  =====================================================
flat setup at SS, func, clk           -10.7 ps over 25 ends (pending; the worst from
                                      ``pu_rsp_ready`` and ``pu_gd_id``)
flat setup at SS, func, fclk          -2.6 ps over 4 ends (pending; ``fab_fill_valid``)
flat hold at SS / FF                  +17.7 ps / +6.3 ps
worst flat setup into each slice      +3.5 ps (u_slice_3) to +15.4 ps (u_slice_1)
level skew                            u_slice_0 +41.9 ps at SS, u_slice_3 +32.2 ps at FF,
                                      against the project's 30 ps (pending)
SLVT share                            16.4% (77,953 of 475,433 cells)
placed cells                          153,333 at the top, 80,525 in each slice
chains                                longest 326 flops, all flops on a chain
====================================  =====================================================

The flat misses are the top's input paths: flat, the budgets count from the register nearest
the mean arrival over all registers, the slices' included (500.2 ps on ``clk``), while the top's
own sessions and its sign-off count from the top's registers (489.6 ps in the flow's check), and
on ``fclk`` another register is picked (336.4 against 326.8 ps). On L07 the same checks read
-10.6 ps and -2.6 ps and the same level skew; the top's setup paths are the same cells with the
same delays in both readings.

With revision B's slice in every copy under L09's top (``make revb-flat-timing``,
``make revb-targets-check``): flat setup at SS -10.85 ps on ``clk`` (25 ends) and -2.56 ps on
``fclk``, flat hold +5.3 ps at FF, level skew u_slice_0 +41.9 ps at SS and u_slice_3 +32.3 ps at
FF, SLVT 16.4% (78,029 of 475,873), longest chain 330 flops.

Not run or not judged here: the sign-off command's other checks on these trial layouts, hold at
FF where setup at SS already failed, and the 32-lane build.

Input port ECO (L10)
--------------------

Flat timing of L09 missed setup at SS on the top's input paths, 25 ends on ``clk`` (-10.7 ps,
``pu_rsp_ready`` into the enable of the clock gate ``u_response_merge.u_out_gate`` and into 20
``read_select_copy`` registers, ``pu_gd_id[20]`` into two gradient rows) and 4 on ``fclk``
(-2.6 ps, ``fab_fill_valid`` into ``u_fill.credits_out``). The same paths read 17.4 ps (clk) and
9.6 ps (fclk) more in the top's final stage, whose timing counts the budgets from its own
registers; the slices' registers, which the balance clocks later than the top's, lift the flat
mean. The check and its reference stayed as they were. The final stage got a second ECO
(``flow/ete_engine/input_port_eco.tcl``, commit 8f5d887) that gives every path from a data input
21 ps of setup in the stage's own timing. Three drafts, each the whole final stage run again from
L09's ``5_route.odb`` (about 3 minutes):

==  ===========================================================  ==============================
#   change                                                       result (final stage, SS)
==  ===========================================================  ==============================
1   the OAI21x1 and INVx5 that drove the gate's enable over      enable 6.7 ps to over 21 ps;
    54 um moved beside the gate; short registers onto the        the ``read_select_copy`` paths
    leaf of a register nearby clocked later                      through the same input buffer
                                                                 fell 18.5 ps (9.7 to -8.8 ps);
                                                                 one leaf moved a port register
                                                                 to 41.1 ps from the mean
2   the pair moved and fed by a new BUFx6f beside its driver;    enable 6.7 to 7.4 ps (the
    short registers of each leaf on a new BUFx4f clock buffer    buffer cost what the move
    of their own                                                 gained); registers 20.4 ps
3   the pair made one OA21x2 beside the gate, fed by the new     every end from a data input
    buffer from the input buffer's output (one buffer less);     at 21 ps or more; port
    clock buffers judged with hold at the fast corner; then      registers within 32.8 ps of
    LVT and RVT cells on the worst remaining paths swapped to    the mean (late, SS,
    SLVT where that gains and keeps hold                         extracted)
==  ===========================================================  ==============================

The third is L10: one OA21x2 and one BUFx6f for the gate's enable, five BUFx4f clock buffers
(10 and 12 ``read_select_copy`` and ``buffered_copy_q`` registers, the six ``credits_out``
registers, and one gradient row of each buffer; the other row of each would have kept 4.2 and
6.2 ps of hold), and nine cells swapped to SLVT, three swaps undone for hold. Its report is
``input_port_eco.txt`` in the top's reports, and the router's report of its routing,
``6_input_port_eco_drc.rpt``, holds no violation. The top gained five cells (153,338).

Project checks on L10
---------------------

On L10 (4 threads; ``make flat-timing``, ``make revb-flat-timing``, ``make targets-check``,
``make ete_engine-route-timing``, ``make ete_engine-drc``, ``make ete_engine-equiv``):

====================================  =====================================================
check                                 L10
====================================  =====================================================
flat setup at SS, func, clk           +2.54 ps (revision B's slice in every copy: +1.22 ps)
flat setup at SS, func, fclk          +11.69 ps (revision B: +11.69 ps)
flat hold at SS / FF                  +17.69 ps / +8.94 ps (revision B: +17.67 / +9.28 ps)
worst flat setup into each slice      +3.5 ps (u_slice_3) to +15.4 ps (u_slice_1)
level skew                            u_slice_0 +41.9 ps at SS, u_slice_3 +32.2 ps at FF,
                                      against the project's 30 ps (pending)
routed top, flow's extraction         clk +3.0 ps, fclk +20.6 ps, hold +9.1 ps at FF
router                                no violation in any of the top's four reports
equivalence                           the top's final netlist equals the RTL (118 s)
SLVT share                            16.4% (77,967 of 475,438 cells)
====================================  =====================================================

The level skew is L09's: the ECO touched no slice's clock.

Sign-off on L10
---------------

Revision A's top on L10 (run TA4, ``signoff run signoff/ete_engine.toml --record``, about 105
minutes, beside a CI rehearsal in its first hour)::

    SIGNOFF PASS ete_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup +0.9 ps at SS (u_slice_3/ro_data[117] to g_port[3].u_port.ro_data_q[117]), hold +8.4 ps
    at FF (mode func); drop 1.69% on VDD (10.6 mV) and 1.94% on VSS (12.2 mV) at SS; 937.2 mW;
    port_skew/func/SS/clk 26.2 ps (at most 34, 0 of 2140 over), fclk 14.7 ps (at most 45.45);
    clock-pin slew at TT at most 44.5 ps (at most 60)

Its levels check found SA1's verdict; the slice is L07's, which SA1 and SB1 signed off. On TA4's
extraction at SS (``make worst-paths``) the 20 worst ``clk`` setup paths of the top run from the
slices' ``ro_data`` pins into the top's port registers (+0.74 to +8.75 ps), and the worst
``fclk`` path is ``fab_fill_valid`` into ``u_fill.credits_out[0]`` (+30.7 ps). The project's own
drop check with TA4's powers (``make ir-check``) read 1.44% on VDD (9.07 mV) and 1.82% on VSS
(11.48 mV) of 0.63 V. The scan chains of both final netlists flush (``make scan-flush
GATES_STAGE=6_final``, revision B's slice too), and the reset check passes on the top's
(``make reset-xcheck GATES_STAGE=6_final``). The hand-off set was written again from L10 (``make
handoff``: 22 files, 0 failed).

Revision B's top on L10, ``make revb-top`` around revision B's slice (run TB2, ``signoff run
signoff/ete_engine_revb.toml --record``, about 125 minutes, beside a CI rehearsal and the hand-off
set)::

    SIGNOFF FAIL ete_engine-revb (not signed off): 28 passed; failed: levels; not applicable:
    frozen, antenna, rebuilt, faults, record
    fail ete_slice: no run of its own has judged this GDS; see 'signoff help levels'
    setup +0.8 ps at SS (u_slice_3/ro_data[117]), hold +8.4 ps at FF; drop 1.69% on VDD and 1.94%
    on VSS at SS; 937.2 mW; port_skew/func/SS/clk 26.2 ps; clock-pin slew at TT 44.5 ps

SB1 judged revision B's slice GDS with sha256 bb13ad12; the first ``make`` on a fresh
checkout of this tree wrote it again (7566e991) on 2026-12-27 at 11:38 UTC, because the ECO's chain in ``flow/revb.mk``
follows ``netlist_patch.py``, ``write_netlist.tcl`` and ``eco_counts.tcl`` by date, and the
GDS carries its writing date. The slice's DEF that SB1 read (``final.def``, sha256 71890dda) was
not written again. Revision B's slice then ran again on the file as it stands (run SB2,
``signoff run signoff/ete_slice_revb.toml --record``, about 30 minutes)::

    SIGNOFF PASS ete_slice-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup +6.4 ps at SS, hold +9.5 ps at FF, drop 0.64% on VDD and 0.61% on VSS, 192.2 mW

The top's run was not repeated after it.


Revision B signed off in one run (SB3, TB3)
-------------------------------------------

Revision B's ECO chain now decides a new run by the content of its scripts (commit f48e7d3).
Adding the two scripts to its content list made it run once more in this build, and it wrote
revision B's slice DEF byte for byte (md5 a91ca55d). ``make signoff SIGNOFF_REVISIONS=b`` on a
fresh checkout of commit f48e7d3 over the built tree (17:56 to 20:46 UTC, 2 hours 50 minutes,
beside a CI rehearsal in its first hour) then ran the sign-off command on revision B's slice and
then on its top, and the project's checks of revision B after them::

    SIGNOFF PASS ete_slice-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup +6.4 ps at SS, hold +9.5 ps at FF, drop 0.64% on VDD and 0.61% on VSS, 192.2 mW (SB3)

    SIGNOFF PASS ete_engine-revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup +0.8 ps at SS, hold +8.4 ps at FF; drop 1.69% on VDD (10.6 mV, u_slice_2) and 1.94% on
    VSS (12.2 mV, u_slice_3) at SS; 937.2 mW; port skew 26.2 ps; clock-pin slew 44.5 ps (TB3)

    PASS ECO counts; PASS ete_slice_revb router: no violations in 5_route_drc.rpt
    ete_slice_revb: EQUIVALENT; ete_slice: SCAN FLUSH PASS (48 chains of 325 to 330 flops)
    flat timing PASS (clk +1.22 ps, fclk +11.69 ps at SS; hold +9.28 ps at FF)
    targets PASS, with the misses that signoff/pending lists
    SIGN-OFF PASS

TB3's levels check found SB3's verdict on the slice GDS that this run wrote. Revision A's
levels were not part of this run; SA1 and TA4 stand for them.

Drafts of the final stage's other branches on L10
-------------------------------------------------

L10 takes only one branch of each of the final stage's two ECOs: the port register ECO moves
both late registers onto other leaves, and the input port ECO makes the clock gate's enable cone
one gate. The other branches were run in drafts, each the whole final stage again from L10's
``5_route.odb`` in a scratch copy of the build, outside the repository, with the port register
ECO's reach set to 0 um (no leaf is found, so every late register goes to the chain fallback)
and the input port ECO's twin search returning none (the cone is moved beside the gate as it
stands):

- The first draft stopped in the input port ECO's second extraction: ``net3947`` open and
  ``rebuffer7292``'s output net touching another net's metal. The trial of the moved cone gave
  the cone's input pin back to the chain's source, the input buffer's net, which the search had
  found by walking up the buffer ``rebuffer7292``, and not to the pin's own net. The one-gate
  branch hid it, since the trial's pin there belongs to the twin, which the trial destroys. The
  trial now gives the pin back to its own net (commit 2c673ab). With that fix and the real
  settings, the final stage gave L10's DEF byte for byte (md5 1cb0fb17), in the draft's copy
  and again in the project's build after TB3, where it also wrote both tops' GDS again: new
  files from a final database that writes the same DEF, not the ones that TA4 and TB3 read (their md5 differ;
  the old files were not kept, so the difference was not read).
- The second draft, with the fix, finished. The input port ECO moved ``remap106075`` and
  ``remap106074`` beside the gate, fed by a new BUFx6f from ``input3947``'s output (enable
  17.5 ps to 30.3 ps on placement estimates), and after routing every one of the 36 ends that
  had less than 21 ps from a data input had more. The port register ECO gave
  ``resent_read_q`` a chain of two BUFx4f below ``clknet_13_9_0_clk`` (473.6 ps, 10.1 ps before
  the mean) and found no chain for ``lost_writes_q[4]``: the one chain that brought it within
  30 ps of the mean (three BUFx4f below the same net, 477.0 ps) made it 54 ps earlier, more than
  its own paths could take with 8 ps left, so it stayed 49.1 ps after the mean and would fail sign-off's port skew (34 ps). Both
  router reports held no violation, and the routed flow check read clk +3.0 ps, fclk +20.6 ps
  and hold +9.1 ps (``make ete_engine-route-timing``), as on L10.

So the port register ECO's chain fallback alone does not cover L10's late registers; the moves
onto other leaves do.
