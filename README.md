# Sabhal-ETE

Sabhal-ETE is the hot/cold embedding tiering engine of a recommendation training accelerator, one per HBM stack. It answers row lookups from the pooling unit, adds gradient deltas into rows, and keeps the rows that are looked up most often in four identical slices. Each slice owns a quarter of the hashed row space and holds a count-min sketch, a four-way slot map, a hot store of 512 rows of 32 BF16 values, BF16 accumulate lanes and a promotion tracker that swaps cold rows in while traffic runs. The top holds the router, the response merge, the fetch context, the fill and write-back paths and the crossing FIFOs to the fabric clock. The design is SystemVerilog in ASAP7, with a core clock of 1.47 GHz and a fabric clock of 1.1 GHz, and 98 SRAM macros (20 in each slice and 18 at the top).

![The routed top of run L10: four slices in a row over the south strip, the strip's signal wires in colour](runs/ete_engine_routed.png)

The picture is the routed DEF of run L10, the layout of this tree, drawn by the layout picture script (`scripts/layout_picture.tcl`). Run records and their figures are in `runs/`; the table of layout runs is `runs/runs.csv`.

## Status

The layout of this tree is L10 (run record "Layout of the mended slice"), laid out after two failing cases changed the slice's RTL after the freeze (section "RTL freeze"). The top's final stage runs two scripted ECOs on the routed top: the port register clock ECO (`flow/ete_engine/port_clock_eco.tcl`), which keeps the registers behind the ports within sign-off's port skew, and the input port ECO (`flow/ete_engine/input_port_eco.tcl`), which gives every path from a data input 21 ps of setup in the top's own timing, so that flat timing across both levels meets setup where the input budgets count from the mean over the slices' registers too. CI builds L10 byte for byte (final DEF md5 1cb0fb17 at the top, 4cc5d21e in the slice).

**The design is not signed off.** It is signed off when one `make signoff` from a clean checkout gives SIGNOFF PASS at every level and the project's own scripts pass. On L10 such a run was made for revision B alone (`make signoff SIGNOFF_REVISIONS=b` over the built tree: SIGN-OFF PASS), not for both revisions together, and three of the project's targets stand missed in `signoff/pending`: the cell count, both aspect ratios and the clock skew between the levels (see "Targets" and "Open items").

The sign-off command passed on every level of both revisions at SS; power and static drop are judged at SS (0.63 V), as the specification's limits set. Revision A's levels passed each in a run of its own: the slice in run SA1 (SIGNOFF PASS, 28 checks), the top on L10 in run TA4 (SIGNOFF PASS, 29 checks; setup +0.9 ps at SS and hold +8.4 ps at FF, drop 1.69% on VDD and 1.94% on VSS, 937.2 mW, port registers within 26.2 ps of their clock's mean against 34 ps, clock-pin slew at most 44.5 ps at TT against 60 ps). Revision B passed in one `make signoff SIGNOFF_REVISIONS=b` over the built tree of commit f48e7d3 (2 h 50 min): its slice in run SB3 (SIGNOFF PASS, 30 checks; setup +6.4 ps, hold +9.5 ps, drop 0.64% and 0.61%, 192.2 mW), then its top around that slice in run TB3 (SIGNOFF PASS, 30 checks, the levels check among them; setup +0.8 ps at SS, hold +8.4 ps at FF, drop 1.69% on VDD and 1.94% on VSS, 937.2 mW, port skew 26.2 ps), then the ECO's counts, router check and proof, the scan flush, flat timing and the targets on revision B's routed slice. The project's own checks on L10 pass but for the listed misses: flat timing at SS +2.54 ps on `clk` and +11.69 ps on `fclk` (revision B +1.22 ps and +11.69 ps), hold +8.94 ps at FF; the own drop check 1.44% on VDD and 1.82% on VSS; the scan flush and the reset check on the final netlists; both proofs and every router report.

Revision B, the promotion margin, is made by its scripted ECO on the routed slice (run R12, commit b78ef01): 140 cells added, none resized or moved against 150 and 400, the compare at +6.8 ps setup and +72.9 ps hold, no router violation, and proved equivalent to the patched RTL; CI makes it from the slice that it builds.

Release 1.0 is not declared.

## Targets

Revision A figures are from the layout L10 and its sign-off runs SA1 (slice) and TA4 (top), and from the project's own checks on L10 (`make targets-check`, `make flat-timing`, `make ir-check`); revision B's from its ECO R12 on the same slice, its sign-off runs SB3 and TB3 and `make revb-targets-check` and `make revb-flat-timing` on L10, all in the one `make signoff SIGNOFF_REVISIONS=b`. Testbench figures are from the `workload` run in Verilator as the sign-off command's bench check reads them. Figures that rest on the memories' typical-only timing are estimates.

| target | required | revision A (L10) | revision B (R12) | state |
|---|---|---|---|---|
| core clock `clk` | 680 ps (1.47 GHz) | slice setup +7.7 ps at SS in sign-off (SA1), +2.5 ps in the flow's extraction; top +0.9 ps at SS in sign-off (TA4), +3.0 ps in the flow's extraction; flat across both levels +2.54 ps (`make flat-timing`) | slice +6.4 ps at SS in sign-off (SB3); top +0.8 ps at SS (TB3); flat +1.22 ps (`make revb-flat-timing`) | met |
| fabric clock `fclk` | 909 ps (1.1 GHz) | top +20.6 ps in the flow's extraction, met in TA4's slack check; flat +11.69 ps (`make flat-timing`) | the top is revision A's; flat +11.69 ps | met |
| hold | no negative slack at SS and FF | slice +9.5 ps at FF in sign-off (SA1); top +8.4 ps at FF in sign-off (TA4), +9.1 ps in the flow; flat +8.94 ps at FF | slice +9.5 ps at FF in sign-off (SB3), compare +72.9 ps; top +8.4 ps at FF (TB3); flat +9.28 ps at FF | met |
| scan shift | 10 ns, chains of at most 350 flops | chains flushed at gate level after placement and after the top's clock tree (CI), and on both final netlists of L10 (`make scan-flush GATES_STAGE=6_final`); longest chain 326 flops | chains flushed (`make revb-scan-flush GATES_STAGE=6_final`); longest chain 330 flops | met |
| hot hits | 1,000 per 1,000 cycles | 1,000 at `LANES` = 8 and at 32 (RTL) | 1,000 | met |
| hot-hit latency | at most 12 cycles at `LANES` = 32 | 10 at `LANES` = 32 and at 8 (RTL, `make sim-lanes32-workload`, `make sim-workload`) | 10 | met |
| row rate per slice | one row every 32/`LANES` cycles | 250 per 1,000 at 8 lanes for a burst over 16 rows, beside hot hits, for deltas to one row and to two rows in turn, and 1,000 over the four slices with repeated rows (`make sim-workload`, RTL of commit 0369958); a 32-lane build reaches 250 to 266 for rows in turn in any order of banks and for repeated rows (266 for two rows in turn, 250 for one row) against 1,000, and 230 to 250 beside hot hits against 750 (`make sim-lanes32-workload`), bound by the slice's four delta credits | 250 at 8 lanes (the same testbench passes on revision B's patch) | met at 8 lanes; the 32-lane build misses |
| promotion margin | revision B only: `MARGIN` in `SLICE_CFG[7:4]`, reset 2 | reads zero and ignores writes (directed run) | resets to 2, read back, promotion above count plus margin (margin run); ECO 140 cells added, none resized or moved | met |
| SRAM macros | 98 | 98 (20 in each slice, 18 at the top) | 98 | met |
| cells | about 300,000 | 475,438 placed: 153,338 at the top and 80,525 in each slice (`make targets-check`); 332,426 synthesized (SA1, TA4) | 475,878: each slice +110 (140 added, 30 swept) | open (`signoff/pending`) |
| SLVT share | at most 35% | 16.4% (77,967 of 475,438, `make targets-check`) | 16.4% (78,043 of 475,878, `make revb-targets-check`) | met |
| slice outline | about 1:2 (1.8 to 2.2), 60% utilization, pins south, M1 to M6 | 152.71 x 273.24 um (1:1.79), die 41,727 um2, 67.0% in sign-off (SA1) | the same | ratio 0.6% under its band, open (`signoff/pending`) |
| top outline | about 2:1 (1.8 to 2.2), M1 to M7, channels at most 10 um | 638.93 x 399.06 um (1.60:1), channels 8.57 to 8.71 um, signals M2 to M7, grid to M9 | the same | ratio open (`signoff/pending`); the rest met |
| clock skew between levels | slices' port registers within 30 ps of the top's (the project's target) | u_slice_0 +41.9 ps at SS, u_slice_3 +32.2 ps at FF, the others within 30 ps (`make targets-check`); the balance delays the slices' clocks for their input paths | u_slice_0 +41.9 ps at SS, u_slice_3 +32.2 ps at FF (`make revb-targets-check`) | missed, listed (`signoff/pending`) |
| static IR drop | at most 3% per rail at SS, 1% in the slice, 2% at the top | slice 0.64% on VDD (4.0 mV) and 0.61% on VSS at SS in sign-off (SA1); top 1.69% on VDD (10.6 mV) and 1.94% on VSS (12.2 mV) at SS against 2% in sign-off (TA4); the project's own drop check 1.44% on VDD (9.1 mV) and 1.82% on VSS (11.5 mV) of 0.63 V (`make ir-check`) | slice 0.64% on VDD (4.0 mV) and 0.61% on VSS at SS in sign-off (SB3); top 1.69% on VDD and 1.94% on VSS (TB3) | met |
| sign-off | SIGNOFF PASS at every level in one run | slice SIGNOFF PASS at SS (SA1, 28 checks); top SIGNOFF PASS at SS on L10 (TA4, 29 checks); each level in a run of its own | slice SIGNOFF PASS at SS (SB3, 30 checks); top SIGNOFF PASS at SS on L10 (TB3, 30 checks); both in one `make signoff SIGNOFF_REVISIONS=b` with the project's checks (SIGN-OFF PASS) | not signed off: revision A's levels passed in separate runs, no one run of both revisions, and the listed misses above |

## Open items

- The design is not signed off: no `make signoff` of both revisions' four levels with the project's scripts has been run on L10 (about six hours here: two top runs of about two hours each, two slice runs of about half an hour, and the checks). Revision B passed one such run of its own (SB3, TB3); revision A's levels passed in runs of their own (SA1, TA4) on the same files. The targets below are missed.
- The cell count (475,438 against about 300,000), both aspect ratios and the clock skew between the levels (u_slice_0 41.9 ps at SS and u_slice_3 32.2 ps at FF against the project's 30 ps) stand in `signoff/pending` with their causes.
- The top's setup after placement (-14.2 ps on slice 1's `scan_out` paths) and the slice's (-2.5 ps) stand in `signoff/pending`; both are met after routing.
- The input port ECO's margin, 21 ps, is the flat shift of the input budgets measured on L09 (17.4 ps on `clk`) and 3.6 ps more; the ECO does not time the design flat itself, so a layout that clocks the slices later needs the margin raised, and `make flat-timing` is what shows it.
- Release 1.0 is not declared: it needs both revisions through one `make signoff` with `--release` from a clean checkout.
- The 32-lane build of the RTL misses the row rate (four delta credits per slice); the design is built at 8 lanes, where it meets it. `make sim` lists the 32-lane workload as a failing run.
- Mutants on the mended RTL: the slice's draw catches 28 of 30 and 16 of 20, the engine's 29 of 30 and 17 of 20 (`doc/verification.rst`, section "Draws on the mended RTL"); the remaining survivors are argued there, from reading, not by proof.
- The final stage's ECOs take one branch each on L10. Their other branches ran only in drafts on a copy of L10 (run record "Layout of the mended slice", section "Drafts of the final stage's other branches on L10"): the input port ECO's branch that moves a clock gate's cone beside it routed clean and gave every data input its 21 ps once a fault in its trial was mended; the port register ECO's chain fallback chained one late register and found no chain for the other (`lost_writes_q[4]`, left 49.1 ps after the mean against sign-off's 34 ps), so on L10 it would not stand in for the moves onto other leaves.

## Release 1.0

Not declared. Release 1.0 is the commit whose clean checkout passes one `make signoff SIGNOFF_FLAGS="--record --release"`, which builds both revisions and runs the sign-off command with the release bars on all four levels.

## Building

The test command is `make ci`. It runs the sign-off command's lock, design, testbench, mutant and coverage checks on both levels beside the flow; takes both levels at full size through detailed routing to GDS, with a check for router violations; times each routed level with the flow's extracted parasitics (setup at SS, hold at FF) and holds it to its wiring (unrouted nets, unconnected supply pins, illegal placement), with negative slack allowed only where `signoff/pending` lists it; runs the sign-off command's early checks on each placed DEF; holds both placed designs to the floorplan and scan targets; proves the final netlist of each level equal to its RTL; flushes every scan chain at gate level after placement, and the top's chains again after its clock tree; and checks the control outputs after reset at gate level. It also runs revision B's testbench on the patched RTL, makes revision B's slice by its layout ECO on the routed slice that it has just built, and holds that ECO to its limits, to the router check and to an equivalence proof. `.ci/run` installs what it needs and calls it with an empty home folder. Rehearsals of `.ci/run` on clean clones of commits 8f5d887 and f09dc4b, each beside a sign-off run, passed in about 63 and 48 minutes and built the same final DEFs as L10 at both levels (md5 1cb0fb17 at the top); the sign-off command's mutant runs of both levels passed in them. Other targets:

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
