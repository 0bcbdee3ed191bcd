Scan flush of both levels (G01, G02)
====================================

The scan flush shifts a pattern through every chain of the slice netlist, and of the engine
netlist with the slice netlist in place of each of the four slice macros. ``scan_en`` and
``test_mode`` are high, the resets are inactive, and both clocks take the 100 MHz shift clock.
Each chain gets its own sequence from a 32-bit LFSR for 732 cycles (twice the limit of 350 plus
32). The testbench then finds, for each scan output, the delay at which the output repeats its
own chain's sequence, inverted when the delay is odd, since every ``SDFH`` drives the next one
from ``QN``. That delay is the chain's length. A chain fails when nothing of its sequence comes
back, when it comes back with the wrong polarity, when it is longer than 350 flops, or when its
length differs from the stitching report (``scan_chains.txt``). The check also fails when the
stitched chains hold fewer scan flops than the netlist.

Command::

    make scan-flush                      # both levels, GATES_STAGE=3_place by default
    make scan-flush-ete_slice            # one level
    make scan-flush GATES_STAGE=6_final  # the routed databases, once they exist

The netlists are written from the layout databases by ``scripts/write_netlist.tcl``, without
taps, fillers and decaps. Logic cells are modelled from the functions in the kit's Liberty
(``tb/gates/liberty_cells.py``), with no delays. The clock gate comes from ``model/cells`` and
the memories from ``model/sram``. The simulator runs in four states from X, so a chain's output
stays unknown until the pattern reaches it.

As a probe of the generated models, the 169 combinational RVT cells for which the platform ships
Verilog models (``verilog/stdcell``) were simulated beside ours over every input combination of 0
and 1. No output differed. The sequential cells were not compared this way.

G01: placed databases
---------------------

Run on the placed databases of both levels in ``build/flow`` (commit 41ae29f with the working
tree's uncommitted RTL and flow changes), 4 threads.

Lines of the logs::

    SUMMARY chains 48 shortest 325 longest 326 scan flops 15628 on chains 15628 failing 0
    ete_slice: SCAN FLUSH PASS
    SUMMARY chains 320 shortest 170 longest 326 scan flops 102525 on chains 102525 failing 0
    ete_engine: SCAN FLUSH PASS

=====================  ============  ======  ==============  =========
chains                 clock         count   flops a chain   result
=====================  ============  ======  ==============  =========
slice alone, 0 to 47   ``clk``       48      325 (20), 326   pass
top, 0 to 119          ``clk``       120     322 (111), 323  pass
top, 120 to 127        ``fclk``      8       170 (4), 171    pass
slices 0 to 3          ``clk``       192     325 (80), 326   pass
=====================  ============  ======  ==============  =========

Every length equals the stitching report. The top keeps 18 flops with an asynchronous reset
(``DFFASRHQN``) out of the chains, as the scan swap intends. The slice level took 3 s and the
engine 81 s of wall time (netlists, compile and run), with the machine at a load of 17.

The same slice check also passed on the slice's global-route database of another build folder
(``FLOW_BUILD=build/slice_pd GATES_STAGE=5_1_grt``), whose clock tree and hold buffers were in
place.

G02: bad input
--------------

We changed a copy of the slice netlist in five places and gave it to the check with
``GATES_SLICE_NETLIST``:

- chain 5: the second flop takes the chain's scan input, so the first flop is bypassed,
- chain 9: the first flop's ``SI`` is tied to 0,
- chain 20: an inverter between its first and second flop,
- chains 30 and 31: ``scan_in[31]`` runs through chain 31 and then chain 30 to ``scan_out[31]``.

Lines of the logs::

    5 325 326 FAIL wrong length
    9 -1 325 FAIL nothing comes back within 732 cycles
    20 -1 326 FAIL inverted against the parity of 326 flops
    30 -1 326 FAIL nothing comes back within 732 cycles
    31 651 325 FAIL over the limit of 350
    ete_slice: SCAN FLUSH FAIL (exit 1), see build/gates/bad/scan_flush_ete_slice.log
    SUMMARY chains 320 shortest 170 longest 651 scan flops 102525 on chains 102525 failing 20
    ete_engine: SCAN FLUSH FAIL (exit 1), see build/gates/bad/scan_flush_ete_engine.log

The target exited with 2, and the engine run named the same five faults in each of the four
slices (ports 133, 137, 148, 158 and 159 for slice 0). The bypassed flop of chain 5 also flips
the chain's polarity, so that fault is found by its length.

==================  ========  =======
input               slice     engine
==================  ========  =======
placed netlists     pass      pass
five faults         5 fail    20 fail
==================  ========  =======

Not checked
-----------

- The flush runs with no delays, so hold on the shift paths is left to static timing.
- The expected lengths and the count of chained flops come from the stitching report. A scan
  flop that the report lists on a chain but that the chain skips shows only as a wrong length.
- Capture (``scan_en`` low) is not simulated, and neither clock is pulsed alone.
- No routed database existed yet, so only the placed databases of both levels and one slice
  global-route database were run.
