# Sabhal-ETE

Sabhal-ETE is the hot/cold embedding tiering engine of a recommendation training accelerator, one per HBM stack. It answers row lookups from the pooling unit, adds gradient deltas into rows, and keeps the rows that are looked up most often in four identical slices. Each slice owns a quarter of the hashed row space and holds a count-min sketch, a four-way slot map, a hot store of 512 rows of 32 BF16 values, BF16 accumulate lanes and a promotion tracker that swaps cold rows in while traffic runs. The top holds the router, the response merge, the fetch context, the fill and write-back paths and the crossing FIFOs to the fabric clock. The design is SystemVerilog in ASAP7, with a core clock of 1.47 GHz and a fabric clock of 1.1 GHz, and 98 SRAM macros (20 in each slice and 18 at the top).

![The placed top, run T14: four slices in a row over the south strip, cell density in colour, FIFO and fetch-context memories at the south edge](runs/ete_engine_placed.png)

The picture is drawn by `make pictures` from the placed DEF of run T14; `runs/ete_slice_placed.png` shows the slice (run S10).

**Status: not signed off.** This is the trial netlist: both levels are synthesized and placed at full size. Clock trees, routing, GDS and the full sign-off run are the next work, and every open item stands in `signoff/pending`.

## Targets

Layout figures are from the CI run of commit 3d76b29 on a clean clone (runs S10 and T14 in `runs/runs.csv`), at the slow corner (SS, 0.63 V, 100 C) with the specification's derates, after placement with ideal clocks. Testbench figures are from the `workload` run in Verilator on commit 899dedf. Figures that rest on the memories' typical-only timing are estimates.

| target | required | measured | state |
|---|---|---|---|
| core clock `clk` | 680 ps (1.47 GHz) | slice WNS +11.6 ps; top WNS -159.6 ps, TNS -7.1 ns on 161 endpoints (slice pins into the port capture registers) | slice met after placement, top open |
| fabric clock `fclk` | 909 ps (1.1 GHz) | top WNS +82.7 ps | met after placement |
| hold | no negative slack at SS and FF | SS after placement: slice +3.4 ps, top -4.0 ps; FF not run | open, before clock trees |
| scan shift | 10 ns, chains of at most 350 flops | slice 48 chains of 325 to 326 flops, top 128 chains of 170 to 323; shift timing not run | chains met |
| hot hits | 1,000 per 1,000 cycles | 1,000 (`FIGURE hot_hits_per_kcycle`) | met |
| hot-hit latency | at most 12 cycles | 10 with lookups spread over the slices (`FIGURE hot_hit_latency_max`), 12 with one slice at its highest rate | met |
| row rate per slice | one row every 32/`LANES` = 4 cycles (250 per 1,000) | 160 per 1,000 in a burst, 153 under mixed traffic | missed, design review L6 |
| SRAM macros | 98 | 98 (20 in each slice, 18 at the top) | met |
| cells | about 300,000 | 312,782 synthesized; 423,164 placed, of which 62,713 are buffers at the top | over, open |
| SLVT share | at most 35% | slice 10.5%, top 17.5% | met |
| slice outline | about 1:2, 60% utilization, pins south, M1 to M6 | 152.71 x 273.24 um (1:1.79), 64.8% after placement, 1,374 pins on the south edge | met as the specification sizes it |
| top outline | about 2:1, M1 to M7, channels at most 10 um | 638.93 x 375.30 um (1.70:1), channels 8.57 to 8.71 um, signal layers M2 to M7, grid to M9 | met as the specification sizes it |
| static IR drop | at most 3% per rail | not run | open |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PARTIAL: lock, design and testbench checks, and the early checks on both placed DEFs, pass | not signed off |

## Building

The test command is `make ci`. It runs the sign-off command's lock, design and testbench checks on both levels, synthesizes and places both levels at full size, runs the sign-off command's early checks on each placed DEF, and holds both placed designs to the floorplan and scan targets. `.ci/run` installs what it needs and calls it with an empty home folder. Other targets:

| target | what it does |
|---|---|
| `make ete_slice-place`, `make ete_engine-place` | one level through placement; each stage saves its database and runs again only when its inputs change |
| `make sim` | every testbench run in Verilator; `make sim-` and the simulator's name for the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make route-trial` | the top's global-route trial that sets the strip height |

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
