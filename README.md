# Sabhal-ETE

Sabhal-ETE is the hot/cold embedding tiering engine of a recommendation training accelerator, one per HBM stack. It answers row lookups from the pooling unit, adds gradient deltas into rows, and keeps the rows that are looked up most often in four identical slices. Each slice owns a quarter of the hashed row space and holds a count-min sketch, a four-way slot map, a hot store of 512 rows of 32 BF16 values, BF16 accumulate lanes and a promotion tracker that swaps cold rows in while traffic runs. The top holds the router, the response merge, the fetch context, the fill and write-back paths and the crossing FIFOs to the fabric clock. The design is SystemVerilog in ASAP7, with a core clock of 1.47 GHz and a fabric clock of 1.1 GHz, and 98 SRAM macros (20 in each slice and 18 at the top).

![The routed top of the record run REC3: four slices in a row over the south strip, the strip's signal wires in colour](runs/ete_engine_routed.png)

The picture is the routed DEF of run T46, which the record run REC3 (commit 5c2ef24) rebuilt byte for byte, drawn by the layout picture script (`make pictures`). Run records and their figures are in `runs/`; the table of layout runs is `runs/runs.csv`.

## Status

Revision A is signed off. The sign-off of record REC3, one `make signoff` of revision A from a clean clone of commit 5c2ef24 with an empty build, rebuilt both levels to GDS (byte for byte the layout of T46), gave SIGNOFF PASS on the slice and on the top, and every project check passed on that layout: the top's drop, flat timing, the targets with the two listed aspect ratios, the scan flush and the reset check on the final netlists, the router reports, the equivalence proofs, routed timing and the floorplan check (run record "Sign-off of record (REC3)").

Revision B, the promotion margin, is made by a scripted functional ECO on the routed slice (run R07, commit 09328b8): 142 cells added, 6 resized and none moved against 150 and 400, the compare at +3.3 ps setup and +58.7 ps hold, no slew miss, no router violations, and proved equivalent to the patched RTL; CI makes it from the slice that it builds. Revision B has not yet passed sign-off. Its slice's run SB1 (commit b4a9ea9, in REC3's build) passed every check but design, where its description had thirteen testbench runs against the sign-off command's twelve; commit 909477d ends the directed run with the margin cases instead, and the run was not repeated. Its top's run TB1 passed slack, corners, electrical, routing and the other checks it finished (drc included), failed grid and drop on a configuration without the top's supply bumps and refused a [frozen] table whose start is the final layout itself (both corrected in commit 8148031), and was stopped at 12:19 before its verdict (run record "Sign-off of revision B"). The hand-off set for both revisions is built by `make handoff`, and `doc/integration.rst` holds the integration notes.

## Targets

Revision A figures are from the record run REC3 (commit 5c2ef24, run record "Sign-off of record (REC3)"). Revision B figures are from its ECO R07 on the same routed slice (run record "Revision B read-back slew (R02 to R07)") and from its own runs in REC3's build (run record "Sign-off of revision B"). Testbench figures are from the `workload` run in Verilator as the sign-off command's bench check reads them. Figures that rest on the memories' typical-only timing are estimates.

| target | required | revision A (REC3, 5c2ef24) | revision B (R07) | state |
|---|---|---|---|---|
| core clock `clk` | 680 ps (1.47 GHz) | slice setup +11.50 ps in sign-off, +3.8 ps in the flow's extraction; top +3.47 ps in sign-off, +1.3 ps in the flow; flat across both levels +3.35 ps | slice +11.07 ps in sign-off (SB1), +3.3 ps in the flow, the compare +3.3 ps; flat with revision A's top +2.06 ps; top +3.5 ps at SS on revision B's slice views (TB1's timing reports) | met |
| fabric clock `fclk` | 909 ps (1.1 GHz) | top +92.5 ps (flow); flat +82.13 ps | flat +82.13 ps (the top is unchanged) | met |
| hold | no negative slack at SS and FF | slice +8.98 ps at FF in sign-off, +8.5 ps in the flow; top +7.99 ps at FF in sign-off, +4.6 ps in the flow; flat +7.97 ps at SS, +1.90 ps at FF | slice +8.98 ps at FF in sign-off (SB1), +8.5 ps in the flow, the compare +58.7 ps; flat +6.68 ps at SS, +1.36 ps at FF; top +8.0 ps at FF (TB1's timing reports) | met |
| scan shift | 10 ns, chains of at most 350 flops | 48 slice chains of 325 to 326 flops, 320 engine chains of 170 to 326, each flushed at gate level on the final netlists | 48 slice chains of 325 to 330 flops, flushed | met |
| hot hits | 1,000 per 1,000 cycles | 1,000 at `LANES` = 8 and at 32 (RTL) | 1,000 | met |
| hot-hit latency | at most 12 cycles at `LANES` = 32 | 10 at `LANES` = 32 and at 8 (RTL, `make sim-lanes32-workload`, `make sim-workload`) | 10 | met |
| row rate per slice | one row every 32/`LANES` cycles | 250 per 1,000 at 8 lanes for a burst over 16 rows, beside hot hits, for deltas to one row and to two rows in turn, and 1,000 over the four slices with repeated rows (`make sim-workload`, RTL of commit 0369958); a 32-lane build reaches 250 to 266 for rows in turn and for repeated rows (266 over alternating banks and for two rows in turn, 250 for one row) against 1,000, and 233 beside hot hits against 750 (`make sim-lanes32-workload`), bound by the slice's four delta credits | 250 at 8 lanes (the same testbench passes on revision B's patch) | met at 8 lanes; the 32-lane build misses |
| promotion margin | revision B only: `MARGIN` in `SLICE_CFG[7:4]`, reset 2 | reads zero and ignores writes (directed run) | resets to 2, read back, promotion above count plus margin (margin run); ECO 142 cells added, 6 resized, none moved against 150 and 400; equivalent to the patched RTL | met |
| SRAM macros | 98 | 98 (20 in each slice, 18 at the top) | 98 | met |
| cells | about 300,000 | 471,726 placed (4 x 80,163 and 151,074); 330,447 synthesized; three attempts at the largest added classes did not keep the targets (run record "Placed cells by class and step"); the specification's "Placed size" derives about 470,000 | 472,166 (each slice +110: 142 added, 32 swept) | open (`signoff/pending`) |
| SLVT share | at most 35% | 15.9% | 15.9% | met |
| slice outline | about 1:2 (1.8 to 2.2), 60% utilization, pins south, M1 to M6 | 152.71 x 273.24 um (1:1.79), die 41,727 um2 against 39,700 to 43,900, 65.1% after placement | the same | ratio 0.6% under its band, open (`signoff/pending`) |
| top outline | about 2:1 (1.8 to 2.2), M1 to M7, channels at most 10 um | 638.93 x 399.06 um (1.60:1), channels 8.57 to 8.71 um, signals M2 to M7, grid to M9 | the same | ratio open (`signoff/pending`); the rest met |
| clock skew between levels | slices' port registers within 30 ps of the top's (the project's target) | SS -6.9, +5.6, -18.5, -26.1 ps; FF -20.7, -2.3, -22.8, -30.0 ps | SS -6.8, +5.7, -18.4, -26.0 ps; FF -20.7, -2.3, -22.7, -29.9 ps | met (slice 3 on the limit at FF) |
| static IR drop | at most 3% per rail, 1% in the slice | slice 0.60% in sign-off; top by `make ir-check` 1.17% on VDD, 1.52% on VSS against 2%, 1.72% in sign-off | slice 0.60% in sign-off (SB1); top not judged in TB1 (its configuration lacked the supply bumps) | met |
| sign-off | SIGNOFF PASS at every level in one run | SIGNOFF PASS on the slice (28 checks) and the top (29 checks) in REC3, one `make signoff` | slice SB1: every check but design (thirteen testbench runs against twelve, corrected in 909477d); top TB1: grid and drop failed without the supply bumps and frozen refused (corrected in 8148031), stopped before its verdict | met for revision A; open for revision B |

## Open items

- The cell count and both aspect ratios stand in `signoff/pending` with their causes.
- Revision B has not passed sign-off: its slice's run failed only on its testbench's run count and its top's run on its configuration, both corrected since and not run again (run record "Sign-off of revision B"). They run again in the release run.
- Release 1.0 is not declared: it needs both revisions through one `make signoff` with `--release` from a clean checkout, which runs the four levels one at a time (about 5 hours 15 minutes at REC3's pace).
- The 32-lane build of the RTL misses the row rate (four delta credits per slice); the design is built at 8 lanes, where it meets it. `make sim` lists the 32-lane workload as a failing run.
- Margins are thin: top setup +1.3 ps in the flow, flat hold +1.90 ps at FF (+1.36 ps with revision B's slice), slice 3's level skew at FF at 30.0 ps, and revision B's compare +3.3 ps. The 20 worst paths of each group at SS and FF are in `runs/worst_paths_rec3.txt`.
- Every mutant survivor that the draws left is now caught by a directed case or argued equivalent (`doc/verification.rst`); with the final testbench the slice's draw catches 28 of 30 and 16 of 20, the engine's 29 of 30 and 17 of 20 (CI rehearsal of commit 8148031). Two directed cases reach the state they aim for by timing read from probes, and the place-11 case's bound is the testbench's own.

## Release 1.0

Not declared. Release 1.0 is the commit whose clean checkout passes one `make signoff SIGNOFF_FLAGS="--record --release"`, which builds both revisions and runs the sign-off command with the release bars on all four levels; its figures will replace those above. Revision A has passed in REC3 without the release bars, and revision B's levels in separate runs (see "Status").

## Building

The test command is `make ci`. It runs the sign-off command's lock, design, testbench, mutant and coverage checks on both levels beside the flow; takes both levels at full size through detailed routing to GDS, with a check for router violations; times each routed level with the flow's extracted parasitics (setup at SS, hold at FF) and holds it to its wiring (unrouted nets, unconnected supply pins, illegal placement), with negative slack allowed only where `signoff/pending` lists it; runs the sign-off command's early checks on each placed DEF; holds both placed designs to the floorplan and scan targets; proves the final netlist of each level equal to its RTL; flushes every scan chain at gate level after placement, and the top's chains again after its clock tree; and checks the control outputs after reset at gate level. It also runs revision B's testbench on the patched RTL, makes revision B's slice by its layout ECO on the routed slice that it has just built, and holds that ECO to its limits, to the router check and to an equivalence proof. `.ci/run` installs what it needs and calls it with an empty home folder; its last run on a clean clone (commit 8148031, the code of this tree) passed in 57 minutes beside a sign-off run, and built the same final DEF at both levels as the record run REC3 and the same revision B slice as run R07. Other targets:

| target | what it does |
|---|---|
| `make ete_slice-place`, `make ete_engine-place` | one level through placement; each stage saves its database and runs again only when its inputs change |
| `make sim` | every testbench run in Verilator, at 8 lanes and on a 32-lane build (`make sim-lanes32-NAME`); `make sim-` and the simulator's name for the four-state simulator |
| `make model` | the protocol models (outside CI) |
| `make route-trial` | the top's global-route trial that sets the strip height |
| `make ete_slice-finish` | the slice to GDS, its final DEF and its views for the top |
| `make scan-flush`, `make scan-flush-cts`, `make reset-xcheck` | the gate-level scan flush of every chain after placement and of the top's chains after its clock tree, and the four-state check after reset |
| `make targets-check`, `make flat-timing` | the targets that the sign-off command does not measure, and timing across both levels |
| `make signoff` | both revisions to GDS (revision B's slice by its ECO on revision A's routed slice), the sign-off command on each of the four levels, one at a time and each slice ahead of its top, then on the same layouts the top's own drop check, flat timing, the targets, the scan flush and the reset check on the final netlists, the router reports, the equivalence proofs, routed timing, the floorplan check, and revision B's ECO counts, router check, proof, scan flush, flat timing and targets; `SIGNOFF_REVISIONS=a` (or `b`) signs off one revision, `SIGNOFF_FLAGS=--record` records the runs |
| `make ir-check` | the top's static drop by the router's own analysis, with the powers of the top's sign-off run and the same bumps |
| `make handoff`, `make handoff REVISION=b` | the hand-off set for chip integration in `build/handoff/<revision>/`: GDS, LEF, Liberty at SS, TT and FF (one session a corner, no driving cell on the clock), routed netlist, SPEF and the SDC of each mode for both levels, each read back and checked; its `MANIFEST.txt` lists every file with its source database and corner |
| `make worst-paths` | the 20 worst endpoints of each path group, setup and hold at SS and FF in both modes, on the sign-off runs' parasitics, each with the slice pins it crosses |
| `make cell-breakdown` | each level's placed cells by class and by the flow step that added them, from every stage's database |
| `make revb-sim` | revision B's patches (`eco/`) applied to a copy, and every testbench run on it, the directed run ending with the margin cases (`make revb-sim-margin` runs them alone) |
| `make revb-eco`, `make revb-check`, `make revb-finish`, `make revb-top` | revision B's layout ECO on the routed slice, its counts, router check and equivalence proof, its views and GDS, and the top around it |
| `make revb-flat-timing`, `make revb-targets-check` | flat timing and the targets with revision B's slice under the top |
| `make power-sources` | the top's supply bumps, written into its sign-off configuration from the routed DEF |
| `make ete_slice-route-timing`, `make ete_engine-route-timing` | a routed level's slack with the flow's extracted parasitics (setup at SS, hold at FF), and its wiring: unrouted nets, unconnected supply pins, illegal placement |

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout's Python module, and the installed `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence programs, with their versions and the step each runs, are listed in `tools/README.rst`; `tools/` is the only folder that names them.

## RTL freeze

The RTL is frozen at commit 9929aca (the lanes' element-by-element result write, after the tracker's parallel victim compares of eeca435). From that commit on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Four changes since: eb96ee7 narrows an assertion of the tracker that failed on unknown values in the four-state simulator (synthesis does not read it), and 6ff721c keeps each port's output onto the shared buses as a net of its own and runs the response bus from both ends to the merge, because global routing of the top overflowed with four copies of each bus along the strip (run record "Top global routing"); the function is the same, and the testbench's eleven runs and the equivalence proofs pass on it. Commit 3b349b4 holds the ageing until every lookup taken before it has been decided and halves the count to install of every row in transit, because a row promoted by the lookup at the ageing point kept its unhalved count (directed case "promotion at the ageing point" in the ageing run, with the fill returned at once and with it held across the ageing). Commit 460fd75 lets the lanes take a repeated row from any op in flight, because deltas that repeat rows stayed below one row every 32/`LANES` cycles (workload phases of deltas to one row, to two rows of one slice in turn and over the four slices with repeated rows: 200, 181 and 831 rows per 1,000 cycles against 250, 250 and 1,000 at 8 lanes). Coverage at the freeze, by the sign-off command's coverage check: slice 100% of 1,259 lines and 518 branches, engine 100% of 2,081 lines and 99.76% of 825 branches (two saturating branches of `FABRIC_STATUS` uncovered, no exclusion). On the mended RTL of commit 0369958 the coverage check gave the same figures (slice 100% of lines and branches, engine 100% of lines and 99.76% of branches). CI runs the coverage check on both levels from the freeze on.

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
| `doc/integration.rst` | integration notes for the chip: outline, pins, supply and drop budget, clocks, resets, port budgets, views, scan, revisions, open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
