# Sabhal-ETE

Sabhal-ETE is the hot/cold embedding tiering engine of a recommendation training accelerator, one per HBM stack. It answers row lookups from the pooling unit, adds gradient deltas into rows, and keeps the rows that are looked up most often in four identical slices. Each slice owns a quarter of the hashed row space and holds a count-min sketch, a four-way slot map, a hot store of 512 rows of 32 BF16 values, BF16 accumulate lanes and a promotion tracker that swaps cold rows in while traffic runs. The top holds the router, the response merge, the fetch context, the fill and write-back paths and the crossing FIFOs to the fabric clock. The design is SystemVerilog in ASAP7, with a core clock of 1.47 GHz and a fabric clock of 1.1 GHz, and 98 SRAM macros (20 in each slice and 18 at the top).

![The placed top, run T19: four slices in a row over the south strip, cell density in colour, FIFO and fetch-context memories at the south edge](runs/ete_engine_placed.png)

The picture is drawn by `make pictures` from the placed DEF of run T19; `runs/ete_slice_placed.png` shows the placed slice of the same CI run.

**Status: not signed off.** The slice is routed to GDS with no router violation and passes every check of its full sign-off run but static IR drop, which stands open in the pending list (SIGNOFF OPEN, run S19). The top is placed and taken through its clock tree, and its global routing ends in congestion (run T18). Every open item stands in `signoff/pending`.

## Targets

Layout figures are from run S19 (the slice's full sign-off run on its routed layout, at SS, TT and FF with extracted parasitics) and from the CI run of commit 751ac11 on a clean clone (run T19, the top after placement at SS with ideal clocks). Testbench figures are from the `workload` run in Verilator, as the sign-off command's bench check of S19 read them. Figures that rest on the memories' typical-only timing are estimates.

| target | required | measured | state |
|---|---|---|---|
| core clock `clk` | 680 ps (1.47 GHz) | slice routed: setup +4.0 ps at SS, +141 ps at TT, +184 ps at FF; top after placement: WNS -60.8 ps, TNS -2.2 ns on 109 endpoints (the lookup's run to slice 3, review L7) | slice met, top open |
| fabric clock `fclk` | 909 ps (1.1 GHz) | top after placement: WNS +96.0 ps | met after placement |
| hold | no negative slack at SS and FF | slice routed: +24.1 ps at SS, +9.9 ps at FF; top: not run after its clock tree | slice met, top open |
| scan shift | 10 ns, chains of at most 350 flops | slice shift setup +6.58 ns at SS; 48 slice chains of 325 to 326 flops and 128 top chains of 170 to 324, each flushed by `make scan-flush` | met |
| hot hits | 1,000 per 1,000 cycles | 1,000 (`FIGURE hot_hits_per_kcycle`) | met |
| hot-hit latency | at most 12 cycles | 10 with lookups spread over the slices (`FIGURE hot_hit_latency_max`), 12 with one slice at its highest rate | met |
| row rate per slice | one row every 32/`LANES` = 4 cycles (250 per 1,000) | 250 per 1,000 in a burst and under mixed traffic | met |
| SRAM macros | 98 | 98 (20 in each slice, 18 at the top) | met |
| cells | about 300,000 | 322,883 synthesized (4 x 61,778 and 75,771 at the top with its 22 macro instances); 462,790 placed, of which 63,590 are buffers at the top | over, open |
| SLVT share | at most 35% | top 16.8% after placement (T19); 15.3% over both levels by `make targets-check` on the slice's clock-tree and the top's placed databases of the afternoon's runs | met |
| slice outline | about 1:2, 60% utilization, pins south, M1 to M6 | 152.71 x 273.24 um (1:1.79), 66.7% of the core after routing, 1,374 pins on the south edge | met as the specification sizes it |
| top outline | about 2:1, M1 to M7, channels at most 10 um | 638.93 x 375.30 um (1.70:1), channels 8.57 to 8.71 um, signal layers M2 to M7, grid to M9 | met as the specification sizes it |
| static IR drop | at most 3% per rail, of which the slice takes 1% | slice: 1.65% on VDD, 2.69% on VSS; top: not run | slice missed, top open |
| power | none stated | slice 200.9 mW in the workload run at TT, 157.1 mW of it in its memories | recorded |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF OPEN, 26 checks pass and `ir` is open (recorded run of the S19 layout, `runs/signoff.csv`); top: not run | not signed off |

## Building

The test command is `make ci`. It runs the sign-off command's lock, design, testbench and mutant checks on both levels beside the flow; takes the slice to GDS with a check for router violations and the top through placement and its clock tree, at full size; runs the sign-off command's early checks on each placed DEF; holds both placed designs to the floorplan and scan targets; proves the last netlist of each level equal to its RTL; and flushes every scan chain and checks the control outputs after reset at gate level. `.ci/run` installs what it needs and calls it with an empty home folder. Other targets:

| target | what it does |
|---|---|
| `make ete_slice-place`, `make ete_engine-place` | one level through placement; each stage saves its database and runs again only when its inputs change |
| `make sim` | every testbench run in Verilator; `make sim-` and the simulator's name for the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make route-trial` | the top's global-route trial that sets the strip height |
| `make ete_slice-finish` | the slice to GDS, its final DEF and its views for the top |
| `make scan-flush`, `make reset-xcheck` | the gate-level scan flush of every chain and the four-state check after reset |
| `make targets-check`, `make flat-timing` | the targets that the sign-off command does not measure, and timing across both levels |
| `make signoff` | both levels to GDS, the sign-off command on each, and the checks above; today it stops at the top's global routing |

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout's Python module, and the installed `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence programs, with their versions and the step each runs, are listed in `tools/README.rst`; `tools/` is the only folder that names them.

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
