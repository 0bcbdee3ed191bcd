# Sabhal-ETE

Sabhal-ETE is the hot/cold embedding tiering engine of a recommendation training accelerator, one per HBM stack. It answers row lookups from the pooling unit, adds gradient deltas into rows, and keeps the rows that are looked up most often in four identical slices. Each slice owns a quarter of the hashed row space and holds a count-min sketch, a four-way slot map, a hot store of 512 rows of 32 BF16 values, BF16 accumulate lanes and a promotion tracker that swaps cold rows in while traffic runs. The top holds the router, the response merge, the fetch context, the fill and write-back paths and the crossing FIFOs to the fabric clock. The design is SystemVerilog in ASAP7, with a core clock of 1.47 GHz and a fabric clock of 1.1 GHz, and 98 SRAM macros (20 in each slice and 18 at the top).

![The placed top: four slices in a row over the south strip](runs/ete_engine_placed.png)

**Status: not signed off.** This is the trial netlist: both levels are synthesized and placed at full size. Clock trees, routing, GDS and the full sign-off run are the next work, and every open item stands in `signoff/pending`.

## Targets

Figures from commit FIGCOMMIT, run RUNID, slow corner (SS, 0.63 V, 100 C), after placement with ideal clocks, unless the row says otherwise.

TARGETS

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
