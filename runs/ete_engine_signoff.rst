Top sign-off (T30S, S26, T33S, T35S, S27, T42S, T45S, T46S)
===========================================================

Run T30S: ``signoff run signoff/ete_engine.toml --record``, both modes, on the routed top of run
T30 (the layout of the CI run of commit 96e2a80, whose final DEF is the same), started at 06:02
UTC on 2026-12-25 in a copy of the build outside the repository's folder. The copy has no
locked limits beside it, so the lock check was not applicable there; CI compares the lock
at every landing. The configuration was that of commit e379e7e (with the bump points); the two
``[[crossing]]`` entries that commit 2dab073 adds came from this run's drafts, and signoff/pending
then held no row for this level's checks.

Results
-------

::

  PASS  size         2 of 2      PASS  placement    4 of 4      PASS  macros      15 of 15
  PASS  structure    6 of 6      PASS  grid         7 of 7      PASS  routing      6 of 6
  PASS  bench       15 of 15     PASS  equiv        6 of 6      PASS  drc          3 of 3
  PASS  design      14 of 14     PASS  rtl          6 of 6      PASS  lvs          7 of 7
  PASS  coverage     3 of 3      PASS  gatesim     22 of 22     PASS  parasitics   3 of 3
  PASS  mutants      2 of 2      PASS  corners     11 of 11     PASS  power        4 of 4
  PASS  exceptions   3 of 3      PASS  constrained 19 of 19     PASS  sdc         23 of 23
  PASS  goals        2 of 2
  FAIL  crossings    3 of 4      FAIL  electrical   7 of 13     FAIL  slack       41 of 42
  FAIL  ir           0 of 2      FAIL  clocks      15 of 16     FAIL  levels       0 of 1
  N/A   lock, rebuilt, frozen, antenna, faults, record
  SIGNOFF FAIL ete_engine (not signed off): 22 passed; failed: crossings, ir, slack, clocks,
  electrical, levels                                             (72 minutes)

Figures of the run, also in runs/signoff.csv: setup slack -26.78 ps, hold slack +8.07 ps, power
974.3 mW (the four slices at 201 mW each from power.macro_mw), cell area 25,170 um2, core
252,733 um2, die 254,971 um2, wire 2.62 m, 171,870 timed ends, 82,211 cells synthesized.

Failures, as the run printed them
---------------------------------

::

  FAIL  slack        41 of 42 items passed, 902 s
        fail setup/func/SS: -0.02678 ns (at least 0), g_port[3].u_port.lk_id_q[24]$_DFF_P_/QN
        to u_slice_3/lk_id[24]; 91 of 84398 endpoints miss, by 0.9571 ns in all
  FAIL  ir           0 of 2 items passed, 2033 s
        fail drop/VDD: 6.3683 % (at most 2), 44.6 mV at u_slice_2 (400.212, 261.717)
        fail drop/VSS: 6.9853 % (at most 2), 48.9 mV at u_slice_3 (561.492, 261.333)
        note: static, with ideal supplies: VDD at the 464 points of power.sources; VSS at the
        464 points of power.sources
  FAIL  electrical   7 of 13 items passed, 869 s
        fail slew/func/SS: 43 pins over; worst _110197_/A 1.631 ns (at most 0.32),
        _110200_/B 1.631 ns (at most 0.32)   (30 pins at TT and FF; the same in shift mode)
  FAIL  clocks       15 of 16 items passed, 4329 s
        fail port_skew/func/SS/fclk: 0.062322 ns (at most 0.04545), u_fill.credit_q$_DFF_P_/CLK
        at 0.3835, mean 0.3212; 10 of 1104 port registers over
  FAIL  levels       0 of 1 items passed, 0 s
        fail ete_slice: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  crossings    3 of 4 items passed, 201 s
        fail unlisted/func: 966 crossings with no [[crossing]] entry:
        u_fill.u_pointers.read_position_gray[6] (clk) to
        u_fill.u_pointers.g_sync[6].u_read_to_writer.first_stage (fclk), ...,
        u_request_fifo.g_entry[9].entry_q[9] (clk) to u_request_fifo.head_q[9] (fclk) and 4 more

Diagnosis and what follows
--------------------------

- slack: every hold item passes at SS, TT and FF in both modes; setup misses at SS only, on
  the slices' inputs, where the slices' port registers are clocked 25 to 81 ps before the top's
  registers that face them (review finding L11). The top's tree is to balance the slices'
  branch to the registers' latency.
- ir: the supply enters at 464 bump points a rail on the M9 straps (40 um apart in x and y,
  ``scripts/power_sources.py``), and the worst drop lies over the slices, each of which draws
  its own run's 201 mW through its M6 pins from the top's M7 straps. The grid above the slices
  needs more metal (M7 every 10.8 um, M8 and M9 every 20 um today).
- electrical: every pin over the limit is on the ``test_mode`` tree: an ``INVx1`` that drives
  nine clock-gate test enables across 180 um, and the gates' ``SE`` pins. The router's repair
  leaves nets behind inputs under case analysis alone; the routed repair's rounds that were
  asked to include them did not keep the fix.
- crossings: the three FIFOs' Gray pointers into their synchronizers, and the request FIFO's
  words into its ``fclk`` head register, were not listed; the configuration now lists them
  (synchronizer and qualified, with their reasons). ``signoff run --only crossings`` with them,
  on the same layout at 06:58 UTC: ``PASS crossings 6 of 6 items passed``.
- clocks: ten fabric-side port registers, ``u_fill.credit_q`` the worst, see ``fclk`` up to
  62 ps from the mean of the ``fclk`` port registers, against a third of the 10% budget per
  side; the ``fclk`` tree is not balanced for its port registers.
- levels: the slice's own full run is not in this build, and the check reads it. The slice's
  run S25 passed on the same slice layout; ``make signoff`` runs the slice before the top.
- The constraint audits of func mode at SS (exceptions, constrained, sdc, clocks) took 72
  minutes of the run.

S26: the slice's full run in the project's build
------------------------------------------------

``signoff run signoff/ete_slice.toml -D flow_build=...`` from the project's folder, both modes,
on the slice layout of the CI run of 96e2a80 (the slice of T30 to T35), with its output in
``build/signoff/ete_slice``, where the top's ``levels`` check reads it. Lock compared: it passes.

::

  SIGNOFF PASS ete_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults
  figures: setup_slack_ns=0.011502 hold_slack_ns=0.008981 power_mw=199.61 synth_cells=62059
  wire_length_um=8.4538e+05 timed_endpoints=69014

T33S: the top with the clock balance
------------------------------------

The same command on the top of T33 (the flow of 5da1322, which the CI run of that commit built
with the same slack), with the pending rows of T30S. It was stopped after 26 checks, when T35
had made it stale; its clocks, drc, lvs, levels and constraint audits did not finish.

- slack: setup at SS -2.1 ps on 1 of 84,398 ends, ``g_port[3].u_port.lk_tag_q[10]`` into
  ``u_slice_3/lk_tag[10]``; every hold item passed.
- electrical: 1 pin over the slew limit in every corner and mode, ``remap153062/B1``, 400 ps at
  SS, an AOI22 that the routed repair left 130 um from its driver; the ``test_mode`` tree passed.
- crossings passed (6 of 6), with the entries that T30S lacked.
- ir: 6.37% on VDD and 7.99% on VSS, with the VSS bumps of d9d8303, which lay off the VSS M8
  straps (3d0cf9d puts them back).

T35S: the top with the routed repair's margins
----------------------------------------------

The same command, with ``--record``, on the top of T35 (the flow of 2ad35b0, whose CI run on a
clean clone builds the same final DEF at both levels), started at 11:05 UTC from the project's
folder with ``-D flow_build=`` naming T35's build and ``--out build/signoff/ete_engine_t35``, the
slice's run S26 in the same build, and the pending rows of T30S. The lock was compared.

::

  PASS  lock, size, structure, design, bench, placement, coverage, grid, crossings (6 of 6),
        equiv, rtl, macros, gatesim, power, parasitics, corners, routing (6 of 6),
        lvs (7 of 7), mutants
  FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row ete_engine:slack: remove the row
  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row ete_engine:electrical: remove the row
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 6.3684 % (at most 2), 44.6 mV at u_slice_2 (400.212, 261.717)
        fail drop/VSS: 6.9854 % (at most 2), 48.9 mV at u_slice_3 (561.492, 261.333)
  OPEN  clocks       0 of 1 items passed
        error run: openroad had not finished after 60 minutes (patience = 3 triples every
        time-out); see .../timing/func/SS/audit.log
  ERROR sdc, exceptions, constrained   0 of 1 items passed each, with the same error
  PASS  drc          3 of 3 items passed, 8254 s
  OPEN  levels       0 of 1 items passed
        fail ete_slice: no run of its own has judged this GDS
  PASS  goals
  SIGNOFF FAIL ete_engine (not signed off): 21 passed; failed: slack, electrical, sdc,
  constrained, exceptions; open: ir, clocks, levels                 (about 138 minutes)

- slack and electrical: every setup and hold item (SS, TT and FF, both modes) and every slew,
  capacitance and fanout item passes; the only failing item of each is the pending row that
  T30S needed, which this landing removes.
- ir: as T30S. The own check on the same layout and powers reads 48.4 mV (VDD) and 57.4 mV
  (VSS) at the strip's FIFO memories, and 16.7 to 20.0 mV (VDD) at the slices (run record "Top
  static drop").
- sdc, exceptions and constrained read the same audit and were not judged either; T30S passed
  them, and every CI run's early check passes them on the placed top.
- levels: S26 judged a slice GDS of the same content (md5 66c5b0ea) read through another flow
  folder, since removed; the check did not take it for this one. make signoff runs the slice and
  the top on one build.
- clocks: not judged. The timing audit of func mode at SS, which T30S finished within its 72
  minutes, had not ended after 60 minutes here, with two CI runs and other trials on the
  machine. The flow's own timing of T35 at SS (extracted, propagated clocks) puts the 1,911
  ``clk`` port registers within 18.9 ps of their mean (limit 34 ps) and the 1,102 ``fclk`` ones
  within 11.0 ps (limit 45.5 ps); T30S's ``fclk`` miss was 62.3 ps.

S27 and T42S: the grid completed after placement
------------------------------------------------

S27: ``make signoff SIGNOFF_FLAGS=--record`` of commit edd10fe, started at 14:05 UTC on
2026-12-25 in a clean clone beside the project's folder (so that the lock was compared), on the
build of the CI run of 37c2f94, whose slice is that of T35. The slice's run ended SIGNOFF PASS
(27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record; the
figures it recorded equal those already in runs/signoff.csv). The top's run that followed was stopped, since the top's grid was
then changed.

T42S: ``signoff run signoff/ete_engine.toml --record --out build/signoff/ete_engine``, both
modes, started at 16:03 UTC from a clean clone of commit 0d42e61 beside the project's folder, on
the same build with its top replaced by the routed top of T42 (the flow of 0d42e61, whose CI run
on a clean clone built the same final DEF at both levels). The slice's run S27 stood in the
build and had judged the slice GDS that the top reads. The pending rows were those of T35S.

::

  PASS  lock, size, design, structure, placement, bench (15 of 15), coverage, grid, equiv,
        crossings (6 of 6), rtl, gatesim, macros, parasitics, electrical (13 of 13),
        slack (42 of 42), mutants, corners, power, routing (6 of 6), drc (3 of 3),
        exceptions (3 of 3), constrained (19 of 19), sdc (23 of 23), lvs (7 of 7), goals
  FAIL  ir           2 of 3 items passed, 2574 s
        fail pending/*: nothing fails under the pending row ete_engine:ir: remove the row
        note: static, with ideal supplies: VDD at the 1363 points of power.sources; VSS at
        the 1440 points of power.sources
  OPEN  clocks       14 of 16 items passed, 5528 s
        fail slew/func/TT: 117.08 ps (at most 60), u_fill.credit_q$_DFF_P_/CLK; 29 of 40231
        pins over
        fail slew/shift/TT: 117.08 ps (at most 60), u_fill.credit_q$_DFF_P_/CLK; 29 of 40231
        pins over
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row ete_engine:levels: remove the row
  SIGNOFF FAIL ete_engine (not signed off): 26 passed; failed: ir, levels; open: clocks;
  not applicable: frozen, antenna, rebuilt, faults, record                 (96 minutes)

Figures, also in runs/signoff.csv: setup slack +8.10 ps, hold slack +7.99 ps, power 975.5 mW
(each slice at its own run's 201 mW), 171,869 timed ends, 2.61 m of signal wire. The drop
(``ir/VDD.log``, ``ir/VSS.log``): 1.57% on VDD (11.0 mV) and 1.72% on VSS (12.0 mV), against 2%.

- ir and levels pass; their rows are gone. The grid and the bumps are those of run record "Top
  static drop" (P21); ``make ir-check`` on the same layout and powers reads 8.22 mV (1.17%) on
  VDD and 10.61 mV (1.52%) on VSS, at the strip's FIFO memories.
- clocks: the 29 pins over the limit at TT are exactly the 29 port registers that the clock
  balance after the tree moved up their branch (``clock_balance.txt`` of T42, read against the
  check's ``timing/func/TT/sta.tsv``): the ten ``fclk`` registers on ``clknet_3_2__f_fclk``
  (109 to 117 ps, ``u_fill.credit_q`` and ``credits_out`` the worst) and the nineteen ``clk``
  registers on ``clknet_13_60__f_clk`` (85 to 87 ps, the response buffer's ``count`` and
  ``read_select_copy``). The move hangs each on an upper net of the tree with no buffer of its
  own. SS and FF and the port skew items pass. Open (pending row ete_engine:clocks): a buffer
  of the tree's family for each moved group, or a move that keeps each net within the limit.
- The timing audits of func and shift mode at SS ran from 16:32 to 17:35 UTC, beside the CI
  run of 0d42e61; the top's time-outs are now three times the default (``patience = 3``).

T45S and T46S: the clock ECO
----------------------------

T45S: ``signoff run signoff/ete_engine.toml --record --out build/signoff/ete_engine``, both
modes, started at 20:01 UTC from a clean clone of commit 278d268 beside the project's folder, on
the build of run T45 (the flow of b45689f; the clock ECO of run record "Top clock balance after
the tree"), into which the slice's run S27 had been copied. 87 minutes, beside the CI run of
0153b54::

  PASS  slack        42 of 42 items passed, 1305 s
  PASS  ir           2 of 2 items passed, 2521 s
  PASS  drc          3 of 3 items passed, 3648 s
  PASS  clocks       16 of 16 items passed, 4976 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail ete_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL ete_engine (not signed off): 28 passed; failed: levels; not applicable: frozen,
  antenna, rebuilt, faults, record

- clocks passes: clock slew at TT 42.9 ps at most (``g_port[0].u_port.u_writeback.g_row[2]``
  ``.row_q[433]``), 0 of 40,231 register clock pins over 60 ps (T42S: 117.08 ps, 29 over); the
  ten ``fclk`` registers of the ECO stand 21.0 ps after their mean at SS (bar 45.5 ps), and the
  ``clk`` port skew is 31.9 ps (bar 34 ps), at a register that the ECO does not touch.
- Setup +3.80 ps, hold +7.99 ps, power 975.5 mW, drop 1.57% (VDD) and 1.72% (VSS).
- levels: S27 judged the slice GDS of the build it ran in. The slice GDS of T45's build, written
  by another run of the same flow, holds the same layout (KLayout's LayoutDiff of the two files:
  same, 288 cells each) but differs in 1,716 bytes of date records, so the check found no run of
  its own for it. The top's sign-off therefore runs in the build whose slice GDS S27 judged.

T46S: ``signoff run signoff/ete_engine.toml --record --out build/signoff/ete_engine``, both
modes, started at 21:52 UTC from a clean clone of commit 6d6b80d beside the project's folder, on
the build in which the slice's run S27 had run (T42S's), with the top's flow folder replaced by
that of run T46 (final DEF md5 24aa9da5, the DEF that the CI run of 6d6b80d built too). 95
minutes, beside that CI run::

  PASS  slack        42 of 42 items passed, 1729 s
  PASS  ir           2 of 2 items passed, 2291 s
  PASS  drc          3 of 3 items passed, 3814 s
  PASS  clocks       16 of 16 items passed, 5496 s
  PASS  sdc          23 of 23 items passed, 5500 s
  PASS  lvs          7 of 7 items passed, 5674 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS ete_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures, also in runs/signoff.csv: setup +3.47 ps at SS (``pu_rsp_ready`` into
``u_response_merge.u_buffer.count[2]``, one of the registers that the clock ECO clocks 3.5 ps
earlier), hold +7.99 ps at FF, clock slew at TT 42.9 ps at most, port skew 31.9 ps (``clk``,
bar 34 ps) and 21.0 ps (``fclk``, bar 45.5 ps), power 975.5 mW, drop 1.57% (VDD, 11.0 mV) and
1.72% (VSS, 12.0 mV), 0 drc violations, 2.61 m of signal wire.

- levels passes: ``build/signoff/ete_slice/report.json`` (S27) says PASS on the slice GDS that
  the top's configuration names. The top's own GDS was merged in T46's build with that build's
  slice GDS, the same layout with other date records.
- While the run was on, a ``make`` of the layout picture in the sign-off clone found the flow
  stamps of T46's build older than the clone's scripts (T46 ran the ECO before its facing
  register search moved into ``clock_branch.tcl``) and began to rebuild the top in the same
  build: from 21:54 to 22:22 UTC it wrote the synthesized netlist again (same content, md5
  a99f6a53) and the databases of the tree step, global and detailed routing, and was stopped in
  the routed repair. The files that the sign-off configuration names (the synthesized netlist,
  the final DEF and GDS) and the final database and parasitics kept their content and times;
  the intermediate databases of that build are not T46's any more. The picture was drawn
  outside that build.
