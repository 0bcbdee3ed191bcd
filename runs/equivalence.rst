Equivalence of the last netlist (Q01 to Q08)
============================================

CI proves the last netlist of each level's flow equal to the RTL (``make ete_slice-equiv``,
``make ete_engine-equiv``). The commands and the job template are in ``tools/``. Each target:

- synthesizes the level again with the flow's own script and inputs, and keeps the inner stages
  that guide the proof (11 s for the slice and 19 s for the top, giving the flow's netlist byte
  for byte),
- writes the reference from the RTL, one flat module with the memories and, at the top, the
  slice as boxes compared at their pins,
- writes the netlist of the latest stage database of the flow (``3_place`` now, later
  ``4_cts`` to ``6_final``), without taps, fillers and decaps, and a copy without ``scan_out``,
- runs the proof with ``scan_en`` held at 0, every clock of the level listed, a wall-time budget
  of 600 s and 4 threads, and fails unless the checker exits with 0.

The scan outputs are taken off both sides because the chains are stitched after synthesis, where
the RTL ties ``scan_out`` to 0. The proof is one-way (each power-up state of the netlist acts as
a power-up state of the RTL), with registers free to be paired by behaviour.

Results
-------

Runs Q01 to Q05 were made on a copy of the repository at commit 41ae29f with the new
equivalence files added, built from scratch in ``build/equiv/snapshot`` (the working tree was
being edited at the time). In each run the flow's synthesized netlist and the proof's own
synthesis were identical.

=====  ========  ===========  ===================  ======  ========  ===============================
run    level     database     result               wall    memory    points compared
=====  ========  ===========  ===================  ======  ========  ===============================
Q01    slice     3_place      equivalent, exit 0   20 s    1.4 GB    646 outputs, 2,576 memory pins
Q02    top       3_place      equivalent, exit 0   180 s   1.5 GB    1,108 outputs, 5,174 box pins
Q03    slice     4_cts        equivalent, exit 0   18 s    1.5 GB    646 outputs, 2,576 memory pins
Q04    slice     3_place,     not equivalent,      129 s   1.6 GB    difference at ``lk_credit``
                 one gate     exit 1
Q05    slice     3_place,     no answer, exit 2    536 s   1.7 GB    budget used up
                 one gate
Q06    slice     4_cts,       not equivalent,      179 s   1.7 GB    difference at ``ri_credit``
                 stale        exit 1
Q07    top       3_place      equivalent, exit 0   120 s   1.4 GB    as Q02
Q08    slice     6_final      equivalent, exit 0   18 s    1.5 GB    as Q01
=====  ========  ===========  ===================  ======  ========  ===============================

Q07 ran in the working tree at 15:50 UTC on the top placed at 15:18 UTC, whose RTL had not
changed since. Q08 ran on a routed slice that the working tree's flow had finished at 15:54 UTC
in ``build/slice_pd`` (``make ete_slice-equiv FLOW_BUILD=build/slice_pd``), from the slice RTL
of 15:18 UTC. Its netlist left out 5,436 tap cells and 82,306 fillers and decaps, and held 838
clock-tree buffers.

The slice proof counts 15,638 registers in the RTL and 15,637 in the netlist, and the top proof
40,186 and 40,144. The checker matched every other compare point and found no difference. Its
closing line for the top was::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the
    golden powers up in whatever state serves; control_rule: off (glitches on clocks and resets
    are not looked for); boxes, compared at their pins alone: 22

Bad input
---------

To see the step fail, we changed one gate in the proof's copy of the placed slice netlist of
Q01 and ran the same job again. In Q04 the AND gate ``_109775_`` (``AND2x2_ASAP7_75t_L``) that
feeds the register of ``lk_credit`` became ``OR2x2_ASAP7_75t_L``::

    Found difference for PO: lk_credit (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The first try, Q05, turned the AND gate ``_063876_`` deeper in the sketch logic into an OR gate,
under a budget of 900 s. The checker saw the memory pins of the sketch differ but found no trace
to a port and ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
    at 533 s; no-proof no relation between the registers was found

Exit 2 fails the make target as well, but it takes most of the budget and names no failing
output. A second try of Q05 with the reset named in the job (``rst_n`` held for 4 cycles) also
ended with exit 2, at 286 s of a 300 s budget, so the job keeps no reset.

Stale database
--------------

In the working tree, Q06 ran the slice target while the slice RTL was being edited. The latest
database then was ``4_cts``, built at 15:13 UTC, and ``ete_hotstore.sv`` had changed at 15:15.
The proof failed after 179 s::

    Found difference for PO: ri_credit (index 0)
    diagnosis: points that differ ... u_hotstore.g_bank[0].g_column[0].u_sram.u_macro.we_in, ...
    Verdict: NOT-EQUIVALENT (exit 1)

The step also printed that the flow's synthesized netlist differed from its own synthesis. We
did not look further, since the layout was older than the RTL.

What is not checked
-------------------

- The chain wiring is out of the proof. ``scan_out`` is removed as a whole port, so at the top
  the slices' own scan outputs are not followed to the engine's ports, and no cycle with
  ``scan_en`` at 1 is proved. Both are left to the scan shift simulation.
- At the top the checker's guard against glitches and races on clocks, resets and crossings is
  off, as it must be with two clocks.
- The proof starts from any power-up state and names no reset. A change that can only be seen
  many cycles after reset may end as "no answer" (exit 2), as Q05 did, rather than as a
  difference.
- The top has not been routed, so only its placed netlist is proved. On the copy of 41ae29f
  the slice's global route stopped at ``DRT-0073`` (no access point for memory pins), and the
  routed slice of Q08 came from the working tree instead.
- Each level is proved alone. The top treats the slice as a box with the ports of its RTL, so
  the slice's inside is covered by the slice's own proof only.
