# Sabhal-ETE

Sabhal-ETE is the hot/cold embedding tiering engine of a recommendation training accelerator, one per HBM stack. It answers row lookups from the pooling unit, adds gradient deltas into rows, and keeps the rows that are looked up most often in four identical slices. Each slice owns a quarter of the hashed row space and holds a count-min sketch, a four-way slot map, a hot store of 512 rows of 32 BF16 values, BF16 accumulate lanes and a promotion tracker that swaps cold rows in while traffic runs. The top holds the router, the response merge, the fetch context, the fill and write-back paths and the crossing FIFOs to the fabric clock. The design is SystemVerilog in ASAP7, with a core clock of 1.47 GHz and a fabric clock of 1.1 GHz, and 98 SRAM macros (20 in each slice and 18 at the top).

![The placed top, run T23: four slices in a row over the south strip, cell density in colour, FIFO and fetch-context memories at the south edge](runs/ete_engine_placed.png)

The picture is drawn by `make pictures` from the placed DEF of run T23 (the CI run of commit 37e6923 on a clean clone); `runs/ete_slice_placed.png` shows the placed slice of the same run.

**Status: the slice is signed off; the top is not.** The slice is routed to GDS, and its full sign-off run S25 on commit 9e5c42f ends SIGNOFF PASS, with its figures recorded in `runs/signoff.csv`. Static IR drop, the last open check of S19, now passes (0.60% on VDD, 0.56% on VSS against 1%). The top is placed with no negative slack at SS on either clock and taken through its clock tree (setup -31.7 ps, hold met), and its global routing ends in congestion across the strip (run T22G), so it has no GDS and no sign-off run yet. The RTL is frozen at commit 9929aca. Every open item stands in `signoff/pending`.

## Targets

Slice figures are from the slice's full sign-off run S25 (commit 9e5c42f, recorded) on its routed layout (at SS, TT and FF with extracted parasitics), top figures from the CI run of commit 37e6923 on a clean clone (run T23 after placement at SS with ideal clocks, T23C after its clock tree with propagated clocks and placement parasitics). Testbench figures are from the `workload` run in Verilator, as the sign-off command's bench check read them. Figures that rest on the memories' typical-only timing are estimates.

| target | required | measured | state |
|---|---|---|---|
| core clock `clk` | 680 ps (1.47 GHz) | slice routed: setup +11.5 ps at SS, +133 ps at TT, +181 ps at FF; top after placement: WNS +5.3 ps; top after its clock tree: WNS -31.7 ps, TNS -0.12 ns | slice met; top met after placement, open after its tree |
| fabric clock `fclk` | 909 ps (1.1 GHz) | top after placement: WNS +35.1 ps | met after placement |
| hold | no negative slack at SS and FF | slice routed: +26.4 ps at SS, +9.0 ps at FF; top after its clock tree: +10.0 ps (placement parasitics) | slice met, top open until routed |
| scan shift | 10 ns, chains of at most 350 flops | slice shift setup +6.58 ns at SS; 48 slice chains of 325 to 326 flops and 128 top chains of 170 to 324, each flushed by `make scan-flush` after placement and the top's chains again after its clock tree (`make scan-flush-cts`) | met |
| hot hits | 1,000 per 1,000 cycles | 1,000 (`FIGURE hot_hits_per_kcycle`) | met |
| hot-hit latency | at most 12 cycles | 10 with lookups spread over the slices (`FIGURE hot_hit_latency_max`), 12 with one slice at its highest rate | met |
| row rate per slice | one row every 32/`LANES` = 4 cycles (250 per 1,000) | 250 per 1,000 in a burst and under mixed traffic | met |
| SRAM macros | 98 | 98 (20 in each slice, 18 at the top) | met |
| cells | about 300,000 | 456,527 placed (4 x 79,115 in the slice and 140,067 at the top, of which 62,644 are buffers, run T23, without tap cells); 324,370 synthesized (4 x 62,079 and 76,054 at the top with its 22 macro instances, CI run T23) | over, open |
| SLVT share | at most 35% | slice 11.8%, top 15.2% after placement (T23) | met |
| slice outline | about 1:2, 60% utilization, pins south, M1 to M6 | 152.71 x 273.24 um (1:1.79), 65.1% of the core after placement (T23), 1,374 pins on the south edge, port buffers at their pins | met as the specification sizes it |
| top outline | about 2:1, M1 to M7, channels at most 10 um | 638.93 x 375.30 um (1.70:1), channels 8.57 to 8.71 um, signal layers M2 to M7, grid to M9 | met as the specification sizes it |
| static IR drop | at most 3% per rail, of which the slice takes 1% | slice: 0.60% on VDD (4.2 mV), 0.56% on VSS (3.9 mV); top: not run | slice met, top open |
| power | none stated | slice 199.6 mW, 157.1 mW of it in its memories, in the workload run at TT | recorded |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 26 checks pass, 8 not applicable (run S25 of commit 9e5c42f, `runs/signoff.csv`); top: not run | slice signed off, top open |

## Building

The test command is `make ci`. It runs the sign-off command's lock, design, testbench, mutant and coverage checks on both levels beside the flow; takes the slice to GDS with a check for router violations and the top through placement and its clock tree, at full size; runs the sign-off command's early checks on each placed DEF; holds both placed designs to the floorplan and scan targets; proves the last netlist of each level equal to its RTL; flushes every scan chain at gate level after placement, and the top's chains again after its clock tree; and checks the control outputs after reset at gate level. `.ci/run` installs what it needs and calls it with an empty home folder; its last run on a clean clone took 31 minutes. Other targets:

| target | what it does |
|---|---|
| `make ete_slice-place`, `make ete_engine-place` | one level through placement; each stage saves its database and runs again only when its inputs change |
| `make sim` | every testbench run in Verilator; `make sim-` and the simulator's name for the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make route-trial` | the top's global-route trial that sets the strip height |
| `make ete_slice-finish` | the slice to GDS, its final DEF and its views for the top |
| `make scan-flush`, `make scan-flush-cts`, `make reset-xcheck` | the gate-level scan flush of every chain after placement and of the top's chains after its clock tree, and the four-state check after reset |
| `make targets-check`, `make flat-timing` | the targets that the sign-off command does not measure, and timing across both levels |
| `make signoff` | both levels to GDS, the sign-off command on each, and the checks above |
| `make ete_slice-route-timing`, `make ete_engine-route-timing` | a routed level's slack with the flow's extracted parasitics (setup at SS, hold at FF), and its wiring: unrouted nets, unconnected supply pins, illegal placement |

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout's Python module, and the installed `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence programs, with their versions and the step each runs, are listed in `tools/README.rst`; `tools/` is the only folder that names them.

## RTL freeze

The RTL is frozen at commit 9929aca (the lanes' element-by-element result write, after the tracker's parallel victim compares of eeca435). From that commit on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The one change since, eb96ee7, narrows an assertion of the tracker that failed on unknown values in the four-state simulator; synthesis does not read it. Coverage at the freeze, by the sign-off command's coverage check: slice 100% of 1,259 lines and 518 branches, engine 100% of 2,081 lines and 99.76% of 825 branches (two saturating branches of `FABRIC_STATUS` uncovered, no exclusion). CI runs the coverage check on both levels from the freeze on.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: levels, memories, data flow, hot-hit pipeline, budgets, clocking, resets, floorplan sizes, sizing |
| `doc/interface.rst` | every port and register of both levels, ordering and reset rules, BF16 rules, hash constants |
| `doc/slice.rst`, `doc/top.rst` | the microarchitecture of each level |
| `doc/floorplan.rst` | floorplan, pins, power grid and scan of both levels |
| `doc/protocol_models.rst` | the Murphi models of the promotion protocol and the slice pipeline |
| `doc/verification.rst` | the testbench, its runs and their results |
| `doc/design_review.rst` | the review table |
| `runs/` | the table of layout runs and a record of each run that decided something |
