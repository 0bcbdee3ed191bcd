Integration notes
=================

The engine (``ete_engine``) is one hard block, placed once for each HBM stack, eight times on the
chip. It holds four copies of the hardened slice (``ete_slice``) in a row along its north edge and
the top's logic in a strip under them, and every signal pin lies on its south edge, toward the
pooling unit and the fabric adapter. It runs on two asynchronous clocks, ``clk`` at 1.47 GHz and
``fclk`` at 1.1 GHz, and on one supply pair, VDD and VSS, taken from bumps over the block. The
ports and registers are specified in the interface (Interface of the engine and the slice), and
this note gives what the chip needs to place, feed, clock, reset and test the block.

Layout figures are from run L10, the layout of this tree (run record "Layout of the mended
slice"), read from the final DEF and database that ``make`` builds (the top's final DEF md5
1cb0fb17, the slice's 4cc5d21e) and from the hand-off set written from them (``make handoff``).
Sign-off figures are those of the top's run TA4 on L10 and of the slice's run SA1 on the same
slice (same record, and ``runs/signoff.csv``), and are marked with the run. Every figure is
revision A's (see "Revisions").

Outline
-------

=============================  ==================================================================
item                           value
=============================  ==================================================================
die                            638.928 x 399.060 um (254,971 um2), width over height 1.60
origin                         the lower left corner of the die, (0, 0)
core                           1.080 to 637.848 um in x, 1.080 to 397.980 um in y
slices                         four in a row at the north edge, ``R0``, 273.24 um tall from
                               y = 124.740 um, 8.57 to 8.71 um apart
strip                          under the slices, 123.66 um tall, with the 18 memories of the top
                               along its south edge in the east half
orientation                    ``R0`` is the only one timed and checked
=============================  ==================================================================

The pins lie on the kit's M5 and M7 tracks as the platform lays them from the engine's origin (M5
from x = 0.012 um every 0.048 um, M7 from x = 0.016 um every 0.064 um). The chip's tracks meet them
when the origin stands on a multiple of 0.192 um in x.

Pins
----

All 2,893 pins are on the south edge, from x = 1.116 um to x = 637.840 um, in the order below.
Each is a rectangle 0.400 um deep from the die edge, 0.024 um wide on M5 and 0.032 um wide on M7.
Each half of the edge is filled on its own, and the layers alternate pin by pin from M5 at the
west end of each half. The pins are spread evenly, 1,469 pins over the west half (0.217 um apart)
and 1,424 over the east half (0.224 um apart), and each pin is moved to the nearest track of its
layer, so neighbours stand 0.164 to 0.276 um apart. A bus runs least significant bit first, west to
east.

The pooling-unit ports fill the west half and the fabric ports the east half, with the clocks and
resets at the middle. The test ports stand at both ends: the scan ports of the top's chains 0 to 59
and of slices 0 and 1 at the west end, those of chains 60 to 127 and of slices 2 and 3 at the east
end.

=====  ====================================================  =====  ======================
group  ports                                                 pins   x (um)
=====  ====================================================  =====  ======================
1      ``scan_en``, ``test_mode``                            2      1.116, 1.296
2      ``scan_in[0:59]``                                     60     1.548 to 14.352
3      ``scan_out[0:59]``                                    60     14.556 to 27.344
4      ``scan_in[128:223]``                                  96     27.564 to 48.144
5      ``scan_out[128:223]``                                 96     48.348 to 68.944
6      ``pu_lk_valid``, ``pu_lk_cfg``                        2      69.180, 69.392
7      ``pu_lk_id[47:0]``                                    48     69.612 to 79.824
8      ``pu_lk_tag[11:0]``                                   12     80.028 to 82.384
9      ``pu_lk_ready``, ``pu_gd_valid``                      2      82.620, 82.832
10     ``pu_gd_id[47:0]``                                    48     83.052 to 93.264
11     ``pu_gd_data[511:0]``                                 512    93.468 to 204.240
12     ``pu_gd_ready``, ``pu_rsp_valid``                     2      204.444, 204.688
13     ``pu_rsp_kind[1:0]``, ``pu_rsp_tag[11:0]``            14     204.876 to 207.696
14     ``pu_rsp_data[511:0]``                                512    207.948 to 318.736
15     ``pu_rsp_ready``, ``clk`` (M7), ``rst_n`` (M5)        3      318.924, 319.120,
                                                                    319.356
16     ``frst_n`` (M5), ``fclk`` (M7), ``fab_fill_valid``    3      319.596, 319.824,
                                                                    320.028
17     ``fab_fill_data[511:0]``                              512    320.272 to 434.508
18     ``fab_fill_credit``, ``fab_wb_valid``                 2      434.768, 434.988
19     ``fab_wb_data[511:0]``                                512    435.216 to 549.468
20     ``fab_wb_credit``, ``fab_req_valid``                  2      549.712, 549.948
21     ``fab_req_data[63:0]``, ``fab_req_credit``            65     550.160 to 564.432
22     ``scan_in[60:127]``                                   68     564.684 to 579.664
23     ``scan_out[60:127]``                                  68     579.900 to 594.896
24     ``scan_in[224:319]``                                  96     595.116 to 616.336
25     ``scan_out[224:319]``                                 96     616.572 to 637.840
=====  ====================================================  =====  ======================

The positions were read from the final DEF of L10, and ``flow/ete_engine/pins.tcl`` places them
from the port order and the die width, so they move only when either does.

Supply and routing layers
-------------------------

The engine has no supply pins on its edge. Its grid ends in VDD and VSS straps on M8 and M9 over
the whole die, and the chip feeds these from bumps above. Signals route on M2 to M7 and the grid
takes M8 and M9 with straps 1 um apart, so no metal layer of the kit is free over the outline and
the chip routes no wire over the engine.

======  ===========  ==================================================================
layer   direction    use inside the engine
======  ===========  ==================================================================
M1      vertical     cell pins, supply rails of the cell rows
M2      horizontal   signals, supply rails of the cell rows
M3      vertical     signals, the slices' pins
M4      horizontal   signals, memory pins and obstructions
M5      vertical     signals, engine pins, supply straps in the strip and the slices
M6      horizontal   signals, supply straps, the slices' supply pins
M7      vertical     signals, engine pins, supply straps over the die, onto the slices'
                     M6 pins and over the memories
M8      horizontal   VDD and VSS straps, 2 um wide, each rail every 6 um, the rails
                     3 um apart (65 VDD, 66 VSS)
M9      vertical     VDD and VSS straps, 2 um wide, each rail every 6 um, the rails
                     3 um apart (105 VDD, 106 VSS), the first VSS strap at
                     x = 6.08 um and the first VDD strap at x = 9.08 um
======  ===========  ==================================================================

The static drop was analysed with ideal supplies at bumps that the chip must give at least as
densely: each rail's bumps 40 um apart in x and in y, the two arrays offset by 20 um in both, each
bump a 16 um pad that feeds every M9 strap of its rail under it along its whole width (VDD array
from (9.08, 9.08) um). ``scripts/power_sources.py`` writes these points from the routed DEF,
eight points 2 um apart on each strap under a pad (3,619 for VDD and 3,840 for VSS on L10, as
sign-off run TA4 read them). A sparser bump map needs a new analysis.

The requirement allows 3% of static drop per rail on the grid. The specification shares it
between the levels, because their drops add, and the engine takes the whole 3% below its bumps.
The chip's own drop above the bumps comes on top of it.

=========  ===========  =============  ====================  ====================  ======
level      share        at 0.63 V      VDD                   VSS                   run
=========  ===========  =============  ====================  ====================  ======
slice      1%           6.3 mV         0.64% (4.0 mV)        0.61% (3.8 mV)        SA1
top        2%           12.6 mV        1.69% (10.6 mV)       1.94% (12.2 mV)       TA4
engine     3%           18.9 mV        at most 2.33%         at most 2.55%         both
=========  ===========  =============  ====================  ====================  ======

Power and drop are judged at SS (0.63 V, 100 C). The slice drew 192.2 mW in the testbench's
workload run at SS (SA1), 156.7 mW of it in its memories, and the engine about 937 mW at SS
(TA4: 141.4 mW in the top's cells, each slice's 192.2 mW and 1.5 mW for each of the 18 top
memories), about 7.5 W for eight engines. This power
and the drops are estimates (see "Estimates"). The engine's drop is the sum of the two levels'
worst, which need not lie at one place.

Clocks
------

``clk`` and ``fclk`` are asynchronous to each other. Every path between them inside the engine is a
crossing through a synchronizer or a Gray-coded FIFO, bounded to 680 ps, so the chip times no path
between the two and may run them from unrelated sources.

========  ============  ==============  =================  ================
clock     frequency     period (func)   setup uncertainty  hold uncertainty
========  ============  ==============  =================  ================
``clk``   1.47 GHz      680 ps          20 ps              8 ps
``fclk``  1.1 GHz       909 ps          27 ps              8 ps
========  ============  ==============  =================  ================

Each clock pin drives one buffer of the engine's tree, within 11 um of the pin. The insertion
delay below is that of the Liberty views of the hand-off set written from L10's final database
(``make handoff``): the flow's extracted parasitics, one corner a session, the functional
constraints less the driving cell on ``clk`` and ``fclk``, clocks propagated and the 5% derates
applied. The views state it as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each
clock pin, tables over the slew at the pin; the table gives them at zero slew. The mean arrival
at the engine's own registers of each clock is the edge that the port budgets count from (see
"Port timing"); the table gives the mean late arrival over the top's registers at SS and FF, as
``make targets-check`` measured it on L10, and it was not measured at TT.

========  ======  ============  ====================  =========================
clock     corner  pin load      clock tree path       mean arrival at registers
========  ======  ============  ====================  =========================
``clk``   SS      1.38 fF       410 to 532 ps         487 ps
``clk``   TT      1.48 fF       316 to 401 ps         not measured
``clk``   FF      1.63 fF       266 to 341 ps         317 ps
``fclk``  SS      1.35 fF       282 to 361 ps         336 ps
``fclk``  TT      1.44 fF       203 to 256 ps         not measured
``fclk``  FF      1.57 fF       157 to 196 ps         185 ps
========  ======  ============  ====================  =========================

The registers on the ports stand within 26.2 ps of their clock's mean on ``clk`` (limit 34 ps, 5%
of the period) and 14.7 ps on ``fclk`` (limit 45.5 ps) at SS in TA4. The slice's views state its own
clock pin the same way, 218 to 256 ps at SS, 167 to 204 ps at TT and 140 to 181 ps at FF (the
hand-off set's slice views of L10, rising edge at zero slew).

Resets
------

``rst_n`` resets the core side and ``frst_n`` the fabric side. Both are active low, asserted
asynchronously and released through a synchronizer in the engine, so the chip may drive them from
any source. The interface (section "Resets") gives what each does to traffic in flight.

- Each must be held low for at least 16 cycles of ``clk`` and 16 cycles of ``fclk``, with both
  clocks running (14.5 ns at speed, where ``fclk`` binds).
- Either may be asserted alone, and the two may be released in either order. The testbench
  releases them in random order up to 12 cycles apart.
- ``frst_n`` must also reset the fabric adapter, which grants its request and write-data credits
  from the fourth ``fclk`` edge after ``frst_n`` rises. After ``frst_n`` rises the engine grants
  its 64 fill credits, one per ``fclk`` cycle.
- ``pu_lk_ready`` and ``pu_gd_ready`` stay low from the assertion of ``rst_n`` until the slices
  have cleared their memories, at most 300 ``clk`` cycles after the release.
- The reset inputs have no port budget. Every path from them is bounded to 680 ps inside the
  engine, with no hold check.
- While ``test_mode`` is high both resets are held inactive inside the engine.

Port timing
-----------

The constraints give every port a budget outside the engine, counted from the mean clock arrival
at the engine's registers of the port's clock (table in "Clocks"), not from the clock pin. The
pooling unit's and the adapter's registers must therefore see their clock at about the engine's
mean arrival, and their clock to output, wire and skew must fit the share outside. Every path
from or to a ``pu_`` or ``fab_`` port starts or ends at a flip-flop or clock gate of the top, with
no memory on it (traced on L10's final database: 3,013 flip-flops and 8 clock gates).

======================  ===========  =============  ============  ============  ============
ports                   clock        period         outside, max  share         driver, load
======================  ===========  =============  ============  ============  ============
``pu_*``, in and out    ``clk``      680 ps         270 ps        39.7%         BUFx2, 4 fF
``fab_*``, in and out   ``fclk``     909 ps         450 ps        49.5%         BUFx2, 10 fF
scan ports, func        its chain's  680 or 909 ps  10 ps         1.5% or 1.1%  BUFx2, 4 fF
data ports, shift       both         10 ns          3 ns          30%           as in func
======================  ===========  =============  ============  ============  ============

Every minimum delay is 0 ps. Inside, the engine keeps the rest of the period less the setup
uncertainty: 390 ps on the ``pu_`` ports and 432 ps on the ``fab_`` ports. On TA4's extraction
at SS (``make worst-paths``) the 20 worst ``clk`` setup paths run from the slices' ``ro_data``
pins into the top's port registers (+0.74 to +8.75 ps), so every ``pu_`` port path keeps more
than 8.7 ps; on ``fclk`` the worst is ``fab_fill_valid`` into the fill credits, +30.7 ps. Timed
flat with the slices, where the budgets count from the mean over the slices' registers too, the
input paths still meet (``make flat-timing``, worst path of all +2.5 ps inside a slice).
In functional mode the tester is idle, and the
scan ports keep only 10 ps outside. ``scan_en`` and ``test_mode`` are held by case analysis, low in
functional mode and high in shift mode.

Views
-----

The hand-off set holds, for each revision:

=======================  ===============================  ===============================
view                     slice                            engine
=======================  ===============================  ===============================
GDS                      the slice                        the engine, slices merged in
LEF                      the slice                        the engine
Liberty                  SS, TT, FF                       SS, TT, FF
netlist                  routed                           routed, slices as instances
SPEF                     each corner                      each corner
SDC                      ``func``, ``shift``              ``func``, ``shift``
=======================  ===============================  ===============================

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Each Liberty view is
written from the routed database with its extracted parasitics, in a session of its own, because
with several corners loaded every view got the slow corner's clock to output. Its constraints are
the functional SDC without a driving cell on the clock, because the timing model counts the clock
port's driver into every arc, which hides hold at the level above. The chip's own clock driver
then takes that place. The SDC files of the set are the project's own constraints, which source
the sign-off command's procedures for the mean clock arrival (``/opt/signoff/sdc.tcl``).

Scan and test mode
------------------

Both levels have full scan, in 320 chains of at most 350 flops, each on one clock. ``scan_in[i]``
and ``scan_out[i]`` are the ends of chain ``i``. Each chain passes ``SDFH`` flops, each driving
the next from ``QN``, so the data is inverted at every flop. The flops of the reset
synchronizers are on no chain, because the kit has no scan flop with an asynchronous reset.

=============  ==========  ==================  ===========
chains         clock       flops per chain     ports at
=============  ==========  ==================  ===========
0 to 59        ``clk``     323 to 324          west end
60 to 119      ``clk``     323 to 324          east end
120 to 127     ``fclk``    170 to 171          east end
128 to 223     ``clk``     325 to 326          west end
224 to 319     ``clk``     325 to 326          east end
=============  ==========  ==================  ===========

Chains 128 to 319 are the slices' own, 48 each, slice 0 first, and they pass the top without a
flop of it. The counts were traced in L10's final databases (``make targets-check``).

- Shift runs at 100 MHz on ``clk`` and ``fclk``, with ``scan_en`` and ``test_mode`` high.
- ``test_mode`` must be held low in functional operation. While it is high the clock gates are
  open and the resets are held inactive.
- ``make scan-flush`` shifts a pattern through every chain of the gate-level netlists (run record
  "Scan flush of both levels").

Revisions
---------

Two revisions ship. Revision B promotes a cold row only when its estimate is above the victim's
count plus ``MARGIN``, a 4-bit field in ``SLICE_CFG[7:4]`` (specification, section "Revision B").
It is an ECO on the routed slice that keeps the memories, pins, grid and clock tree and puts its
new flops on existing clock leaves and chains, so both revisions have the same outline, pins,
supply and chain ports, and one chip floorplan serves either. The slice's chains that take the new
flops grow by them. The GDS, netlists, SPEF and Liberty views are each revision's own.

Software tells the revisions apart by ``SLICE_CFG`` (target 0 to 3, address 0):

===========  ===============  ====================================
revision     reset value      ``SLICE_CFG[7:4]``
===========  ===============  ====================================
A            0x0012_0003      reads zero and ignores writes
B            0x0012_0023      ``MARGIN``, 2 after reset
===========  ===============  ====================================

A read after reset gives 2 in bits [7:4] on revision B and zero on revision A. Since software may
later write ``MARGIN`` to zero, the test that holds at any time is a write of a non-zero
``MARGIN``, with the other fields as wanted: the response carries the value now held, which keeps
zero in [7:4] only on revision A. ``ENGINE_INFO`` does not tell them apart.

Estimates
---------

The memories have typical timing only (0.7 V, 25 C) and carry a 10% derate at every corner. These
figures rest on them and are estimates:

- the slack of every path that touches a memory, at both levels and every corner, and with it a
  level's worst slack where its path touches one (the top's worst setup in TA4, from slice 3's
  ``ro_data[117]`` pin into a port register of the top, does not),
- the power, 937.2 mW for the engine (TA4), and the static drops that rest on it, since a memory's
  power is only what its typical Liberty or a fixed figure of the sign-off configuration gives.

The port paths and the clock insertion figures above pass through no memory.

Open items
----------

- The engine is not signed off. The sign-off command passed on each level of revision A in a
  run of its own (SA1 and TA4). Revision B passed one ``make signoff SIGNOFF_REVISIONS=b``, its
  slice (SB3) and its top (TB3) with the project's own checks. No single ``make signoff`` of
  both revisions has been run on L10.
- ``signoff/pending`` lists project targets that are missed: 475,438 placed cells against about
  300,000, the slice's height over width 1.789 against 1.8 to 2.2, the top's width over height
  1.60 against 1.8 to 2.2, and the skew between the levels' port registers (41.9 ps at u_slice_0 at
  SS and 32.2 ps at u_slice_3 at FF, against 30 ps). They are project targets, not sign-off
  checks. Flat timing across both levels meets setup at SS (+2.54 ps on ``clk``, +11.69 ps on
  ``fclk``) and hold at SS and FF.
- The clock insertion figures are read from the hand-off set's views of L10 at zero slew; the
  views' tables state the figures that the chip must use.
- Only ``R0`` has been checked. No capture mode is constrained and no test patterns beyond the
  scan flush have been made.
