Slice static drop (S19 to S23)
==============================

The slice's full sign-off run on S19 failed only on static IR drop: 1.65% on VDD (11.6 mV) and
2.69% on VSS (18.8 mV), against the slice's share of 1% per net, with the supplies ideal at the
slice's 51 M6 pin shapes of each net (the ``ir`` check's own model). Trial S20, with M5 straps
every 1.35 um over the sketch memories, read 1.50% and 1.79% and was not adopted.

Cause
-----

- The M1 and M2 rails are 18 nm wide, some 28 ohm/um for the two together, and each row stops
  2 um short of the memories beside it. With M5 straps every 5.4 um, a row end could stand up to
  5 um from its nearest strap (the channel row from x = 87.97 um meets its first VSS strap at
  93.18 um).
- The step after the clock tree puts a copy of the nearest leaf buffer (``BUFx12f`` to
  ``BUFx24``, up to about 65 uA) at each memory's clock pin, which lies at such a row end. Two of
  them in adjacent rows shared one VSS rail there: the 18.8 mV of S19 (``clkbuf_memory_16`` and
  ``17``).
- The memory grid's 2 um halo took the vias off the straps nearest the row ends.
- The sketch memories themselves draw about 8 mW each, mostly the clock pin's energy in their
  Liberty, and read 5 to 8 mV through one M5 strap per net: under the buffers. The straps of S20
  over the memories left the buffers as they were.

Change
------

=================================  =========================================  ===========================================
file                               before                                     after
=================================  =========================================  ===========================================
``flow/ete_slice/pdn.tcl``         M5 straps every 5.4 um, memory grid with   M5 straps every 2.7 um, memory grid with
                                   a 2 um halo                                no halo
``flow/ete_slice/post_cts.tcl``    memory clock buffers at the memory pins    each moved along its row onto the nearest
                                                                              VDD and VSS strap pair, size kept
=================================  =========================================  ===========================================

Global routing sees about a tenth fewer M5 tracks (M5 37.8% used). Smaller memory clock buffers
(``BUFx4``) gave the same drop but clocked the memories some 30 ps later, and cost 2.7 ps of
setup and 1.6 ps of hold in the flow's report, so the buffers keep their size.

Results
-------

===  ===========================================  ==============  ==============  ====================
run  layout                                       VDD             VSS             worst place
===  ===========================================  ==============  ==============  ====================
S19  record                                       1.65%, 11.6 mV  2.69%, 18.8 mV  memory clock buffers
S20  M5 every 1.35 um over the sketch memories    1.50%           1.79%, 12.5 mV  memory clock buffers
S23  M5 every 2.7 um, no halo, buffers on straps  0.48%, 3.39 mV  0.49%, 3.46 mV  sketch memories
===  ===========================================  ==============  ==============  ====================

S23 was built in a build folder of its own from a working tree that also held the slice's port
buffers at their pins and the lanes' new result write, before the tracker's new victim select.
On it the sign-off command's ``timing`` checks passed (setup +10.1 ps at SS, hold +5.0 ps at FF,
the worst hold a scan hop in staging) and its ``drc`` check passed. The flow's own final report
read +4.4 ps of setup and +9.3 ps of hold, against +1.5 and +8.1 on a build of the same tree
with the old grid. A full run on S23 failed on the disk filling up (``drc`` and ``mutants``), on
the record figures, which follow the new testbench and layout, and on the pending row, which
named a drop that no longer failed; the row is gone. The slice's sign-off of record is the full
run on the commit that carries this change ("Sign-off of the slice" in the README).

Left: a large leaf buffer can still stand up to about 2.7 um from a strap at a row end; the hook
runs after the timing repair of the tree step, which does not see the move of up to 2.3 um.

Sign-off of S24
---------------

``signoff run signoff/ete_slice.toml -j 4`` on a clean clone of commit 37e6923, built from it,
67 minutes. Every check passed but ``record``, which found no figures of the slice in
``runs/signoff.csv`` (they were taken out for the run) and asks for a run with ``--record``:

::

  PASS  slack        36 of 36 items passed   setup/func/SS 0.011502 ns, hold/func/FF 0.008981 ns
  PASS  ir           2 of 2 items passed     drop/VDD 0.60071 % (at most 1), 4.2 mV at clkbuf_2_0_0_clk
                                             drop/VSS 0.557 % (at most 1), 3.9 mV at clkbuf_2_0_0_clk
  PASS  power        3 of 3 items passed     total 200.6 mW on the run test=workload, mode func, corner TT
  PASS  drc          3 of 3 items passed     (the deck ran on 90 of the die's 448 windows)
  PASS  mutants      2 of 2 items passed     27 of 30 and 14 of 20 caught
  PASS  clocks       10 of 10 items passed   port skew 0.016 ns at SS, clock slew 36.6 ps at TT
  ERROR record       0 of 1 items passed     runs/signoff.csv has no row for ete_slice
  SIGNOFF FAIL ete_slice (not signed off): 26 passed; failed: record

Other figures of the run: 62,059 cells synthesized, 80,163 placed, 66.7% of the core, 845 mm of
wire, no router violation, shift setup +6.58 ns at SS. The worst drop is now at a clock-tree
buffer in the middle of the slice, no longer at the memory clock buffers. The run that records
the figures (``--record``) was started on commit 9e5c42f, whose slice netlist is the same.

Sign-off of S25
---------------

``signoff run signoff/ete_slice.toml -j 6 --record`` on the same clone, updated to commit
9e5c42f (the same slice netlist, with the testbench's new checks), 45 minutes:

::

  PASS  slack        setup/func/SS 0.011502 ns, hold/func/FF 0.008981 ns, setup/shift/SS 6.57563 ns
  PASS  ir           drop/VDD 0.60043 %, 4.2 mV; drop/VSS 0.55643 %, 3.9 mV (at most 1)
  PASS  power        199.6 mW on the run test=workload, mode func, corner TT
  PASS  mutants      27 of 30 and 14 of 20 caught
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ete_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
