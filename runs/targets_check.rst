Targets check (C02 to C05, F02)
===============================

The sign-off command judges each level alone, and leaves out the targets that need both levels
or that it does not measure. ``make targets-check`` holds the layouts to those targets. Each level's
database is read by the router's timer in short sessions (``scripts/check_targets.tcl``), which
write figures to ``build/targets/``, and ``scripts/check_targets.py`` judges the figures of both
levels together. A figure that is missing, a file that can't be read or a stage without a clock
tree is reported as ``ERROR`` and fails the check, like a miss.

Targets
-------

=======================  ==========================================  ==================================
target                   measured                                    limit
=======================  ==========================================  ==================================
SLVT share               SLVT cells over all standard cells of the   at most 35%
                         top and four slices, fill, decap and tap
                         cells left out
slice utilization        cells and memories over the core            55 to 72% (sized at 60%)
channels                 gaps between the four slices in the row     at most 10 um
aspect, slice            die height over width                       1.75 to 2.2
aspect, top              die width over height                       1.6 to 2.2
scan chains              each chain traced from ``scan_in`` to its   at most 350 flops, every chain
                         ``scan_out`` in the database, through the   ends at its own port, every scan
                         slice chain it passes at the top            flop on a chain
clock tree, each level   insertion delay and skew of every clock at  none given (printed as RECORD)
                         SS and FF, in both modes, at every edge-
                         triggered clock pin (memories included)
skew between levels      mean clock arrival at a slice's port        at most 30 ps
                         registers against that at the top's
                         registers on the same ports, flat
clock-path slew          slew at every pin of each clock network at  the SDC's ``set_max_transition
                         each corner and mode                        -clock_path``, where one is set
=======================  ==========================================  ==================================

The outline and utilization ranges are those of the floorplan note (section "Checks"), which
``scripts/check_floorplan.py`` also holds on the placed DEF, and the targets check takes them
from that script. The 30 ps between the levels is the skew that the specification allows at the
slice ports (section "Stage budget at 680 ps"). It comes from the flat timing sessions
(``make flat-timing``), which the check reads. Neither constraint file sets a clock-path max
transition yet, so the slew is printed as N/A and is measured as soon as one does.

Running it
----------

``make targets-check`` reads each level's ``6_final.odb``. While the flow is under way a level
can be read at another stage, or from another database::

    make targets-check TARGETS_STAGE_ete_slice=4_cts TARGETS_STAGE_ete_engine=3_place
    make targets-check TARGETS_DB_ete_slice=PATH/5_1_grt.odb TARGETS_STAGE_ete_engine=3_place

Parasitics are those that the flow extracted at ``6_final``, else estimates from the global
routes from ``5_1_grt`` on, else from placement, and each figure names its source.

Figures are measured again only when a database, its parasitics, a constraint file or a script
changes. On the databases below, with 4 threads, the layout sessions took about 1 s each, the
clock sessions 4 s each, and the whole check 16 s once the flat timing figures stood (55 s for
those).

Current databases (C02)
-----------------------

C02 read the slice's clock-tree database of 15:13 UTC and the top's placed database of
15:18 UTC, at 15:24 UTC, with parasitics estimated from placement.

=========================  ======================================  ========  ==========
target                     figure                                  limit     result
=========================  ======================================  ========  ==========
SLVT share                 69,271 of 452,694 cells, 15.3%          35%       pass
slice utilization          65.9% (11,983 and 14,928 um2)           55-72%    pass
channels                   8.57, 8.71 and 8.57 um                  10 um     pass
slice aspect               1.79 tall (152.71 x 273.24 um)          1.75-2.2  pass
top aspect                 1.70 wide (638.93 x 375.30 um)          1.6-2.2   pass
slice chains               48 chains, 325 to 326 flops             350       pass
top chains                 320 chains, 170 to 326 flops            350       pass
slice clock, SS            insertion 385.6 to 439.0 ps, skew 53.3  none      recorded
slice clock, FF            insertion 204.9 to 260.7 ps, skew 55.8  none      recorded
top clock                  no tree in ``3_place``                  none      not measured
skew between levels        top clocks ideal in the flat run        30 ps     not measured
clock-path slew            no limit in the constraints                       N/A
=========================  ======================================  ========  ==========

The top chains count the 128 top chains and the 192 that run through the slices. C02 fails on
the five ``not measured`` items (``targets/ete_engine/clock_tree`` and the four
``targets/engine/CORNER/MODE/level_skew``) until the top has its clock tree.

Slice at global route (C04)
---------------------------

C04 read a copy of a slice database at global route (``5_1_grt``, 15:27 UTC, from a build of
the slice beside the main one) with the same placed top, at 15:30 UTC. Parasitics of the slice
came from its global routes. Every layout target passed as in C02, with the slice at 67.0%
(12,434 um2 of cells) and the engine at 17.4% SLVT (81,119 of 467,250 cells). The slice's clock
read 402.7 to 458.0 ps of insertion and 55.3 ps of skew at SS, and 213.8 to 272.4 ps and 58.6 ps
at FF. The same five items as in C02 were not measured.

Trial clock tree of the top (C05)
---------------------------------

To see the clock figures of a real tree at both levels, the flow's clock tree step was run once
on a copy of the top's placed database of 15:18 UTC, with the flow scripts of the working tree at
15:35 UTC, in ``build/targets`` only (1 min 45 s on 4 threads). This tree is a trial for the
check and not a run of the project's flow. C05 read it with the slice's clock-tree database, at
15:40 UTC.

==========  ======  =======  ====================  ==========  =========
level       clock   corner   insertion (ps)        skew (ps)   sinks
==========  ======  =======  ====================  ==========  =========
slice       clk     SS       385.6 to 439.0        53.3        15,648
slice       clk     FF       204.9 to 260.7        55.8        15,648
top         clk     SS       1,827.4 to 2,461.7    634.3       38,672
top         clk     FF       984.1 to 1,966.9      982.9       38,672
top         fclk    SS       341.6 to 351.3        9.7         1,381
top         fclk    FF       189.8 to 202.8        13.0        1,381
==========  ======  =======  ====================  ==========  =========

The skew between the levels failed in every corner and mode::

    FAIL     targets/engine/SS/func/level_skew: slice port registers against the top's, u_slice_0 -1180.3 ps, u_slice_1 -1297.9 ps, u_slice_2 -1293.1 ps, u_slice_3 -1129.4 ps (limit 30 ps)
    FAIL     targets/engine/FF/func/level_skew: slice port registers against the top's, u_slice_0 -604.8 ps, u_slice_1 -673.2 ps, u_slice_2 -667.1 ps, u_slice_3 -572.9 ps (limit 30 ps)

In the flat engine the slices' port registers see the clock at 566 to 736 ps at SS, and the
top's port registers at 1,863 to 1,874 ps. The clock path of a top port register
(``g_port[1].u_port.ri_data_q[334]``) passes 60 cells from the ``clk`` port, 52 of them
buffers with one load each (37 ``BUFx6f``), so the trial tree delays the top's registers far
past the slices. The
top's tree must be built to the slices' insertion, which the slice's timing view of the placed
slice does not carry (its clock tree path is 0).

Bad inputs (C03)
----------------

Each target was given a bad input once, to see it fail. The top's placed database was copied
and changed by an odb script: slice ``u_slice_3`` moved 20 um east, every RVT cell of the top
swapped for its SLVT twin (88,970 cells), and the last flop of chain 0 made to drive the first
``SI`` of chain 1, with ``scan_out[0]`` disconnected. The slice's figures were edited to a die
of 152.71 x 220 um and 19,000 um2 of cells, the flat figures were marked as propagated with
``u_slice_2`` 45 ps late, and one corner's files were left out. The slice's clock sessions were
run on copies of both constraint files with ``set_max_transition -clock_path 60`` on ``clk``.
Lines of the reports::

    FAIL     targets/ete_slice/aspect: die 152.71 x 220.00 um, height over width 1.44 (limit 1.75 to 2.20)
    FAIL     targets/ete_slice/utilization: cells 19000 um2 and macros 14928 um2 over a core of 40812 um2, 83.1% (limit 55 to 72%, sized at 60%)
    FAIL     targets/ete_engine/channels: channels between slices 8.57, 8.71, 28.57 um (limit 10.0)
    FAIL     targets/ete_engine/chains_traced: 318 of 320 chains from scan_in to its scan_out, 37761 of 37761 scan flops on a chain: scan_in[0] ends scan_out[1]; scan_in[1] ends open
    FAIL     targets/ete_engine/chain_length: longest chain 606 flops (scan_in[0]), shortest 0 (limit 350)
    FAIL     targets/engine/slvt_share: 161360 of 449364 standard cells in SLVT over the top and 4 slices, 35.9% (limit 35%)
    ERROR    targets/ete_slice/SS/shift/clock: not measured: no clock figures given for this corner and mode
    FAIL     targets/engine/SS/func/level_skew: slice port registers against the top's, u_slice_0 +12.0 ps, u_slice_1 -8.0 ps, u_slice_2 +45.0 ps, u_slice_3 +3.0 ps (limit 30 ps)
    ERROR    targets/engine/FF/shift/level_skew: not measured: no flat timing figures for this corner and mode
    FAIL     targets/ete_slice/SS/func/clock_slew/clk: 17153 pins on the tree, worst 73.7 ps at clkbuf_2_1__f__017429_/A, 79 over (limit 60 ps)
    PASS     targets/ete_slice/FF/func/clock_slew/clk: 17153 pins on the tree, worst 59.3 ps at clkbuf_1_0__f_clk/A, 0 over (limit 60 ps)

Each run exited with 1. A copied database whose name gives no flow stage stopped the judgement
with exit 2 (``the check can't run``), and a database path that does not exist stopped the
measuring session, so that the make rule failed. The clock-path
slew run shows that the slice's present tree would miss a 60 ps limit at SS by 13.7 ps at 79
pins, and meet it at FF.

Flat timing on a bad input (F02)
--------------------------------

The flat timing session was run through make with the slice's parasitics pointed at a file that
does not exist. The session stopped at ``read_spef`` (``STA-1640``), wrote no figures, and the
make rule failed, so ``make flat-timing`` and ``make targets-check`` both fail. Its verdict on
negative slack was seen on real misses in F01 (run record "Flat timing of the engine").

Not checked
-----------

- The skew between the levels and every clock figure of the top wait for the top's clock tree
  in the project's flow. They were read only on the trial tree of C05.
- The specification gives no limit for insertion delay or skew within a level, so those figures
  are printed as RECORD and judged by nothing. The sign-off command holds the port registers to
  its own skew rule.
- Utilization is held to the range of the floorplan note, not to 60% itself, because cell area
  grows after synthesis. The sized 60% is not measured on the synthesized netlist.
- The chain trace follows buffers and inverters only, so a chain through any other cell is
  reported as open.
