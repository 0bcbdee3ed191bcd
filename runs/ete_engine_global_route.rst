Top global routing
==================

Runs T24 to T26G of the top: each from a copy of the build of the CI run on a clean clone of
7399890 (runs T23 and T23C), with the slice's views of that run, through synthesis, placement and
the clock tree to global routing, at 4 threads. Figures at SS; the placement figures come from
``make ete_engine-timing`` (ideal clocks), the others from the stage logs.

Failing report
--------------

T22G, the first global routing of the top with the strip's reserves lowered, had stopped on
congestion (GRT-0116): 19% of the die over what detailed routing can fill, up to 317% at
(171.0, 231.4), and 8,680 nets to cross x 152.8 to 276.4 um over 8,640 tracks. The slices block
M1 to M6 and M7 runs north to south, so every east-west wire of the top runs in the strip, on M2,
M4 and M6.

Diagnosis
---------

``scripts/strip_crossings.tcl`` counts the nets that cross a vertical cut of the strip and names
each by the first cell before it that is not a buffer. On T23C's clock-tree database:

=====================================  ========  ========  ========  ========
cut (x, um)                            152.8     214.5     276.4     400.0
=====================================  ========  ========  ========  ========
all nets                               4,246     3,922     4,304     3,667
ports' output-row registers            741       876       932       655
  the same into scan inputs            --        159       193       --
fill bus register                      501       488       341       119
delta bus register                     445       456       306       102
merge's output register                187       236       --        98
=====================================  ========  ========  ========  ========

The plan counted one response bus of 527 wires at any cut, but the output-row registers of two
to four ports crossed each cut. Traced bit by bit, every port's ``ro_data_q[100]`` ran to one
``OA332`` gate at x = 81 to 90 um, beside the merge's ``out_row_q[100]``: synthesis had merged the
four ports' OR stages of the response bus (one per port in the RTL) into one gate a bit, and the
placer stood that gate with the merge, so four copies of the bus ran along the strip. The
write-back bus into the fetch was merged the same way. The response bus also ran from port 3
through port 0 at the west end and back east to the merge under slice 1.

Fixes
-----

- RTL (``rtl/top/ete_engine.sv``): each port's output onto the response, write-back and request
  buses is a kept net, so each OR stage stays in its port; the response bus runs from both ends,
  ports 0 and 1 east and ports 3 and 2 west, and the merge ORs the two halves. The function is
  the same (the ports' rows are disjoint in time, and OR is order-free); the testbench's eleven
  runs pass on it.
- Strip height from 99.90 um (370 rows) to 123.66 um (458 rows): the die is 638.93 x 399.06 um,
  1.60:1, the lowest ratio that the floorplan check takes for "about 2:1".
- Global routing without the stage's repair (``SKIP_INCREMENTAL_REPAIR``). In T26 the first
  global route ended with 149 tracks over, and the repair that follows it found 2 slew and 1
  load violations but inserted 65,860 buffers and resized 44,261 cells (RSZ-0038, RSZ-0039; its
  report names 29,920 long wires and 36,261 nets "into or over blocks that need sharper edges").
  Routing again after it left 39,716 tracks over and stopped the run (GRT-0232). Timing is
  repaired at the clock tree and, where detailed routing leaves a miss, by ECO on the routed
  database.

Runs
----

=====  ======================================  =======  ==========  ============  ==========================
run    change                                  place    clock tree  global route  overflow (tracks; share of
                                               clk WNS  setup/hold                die over detailed routing)
=====  ======================================  =======  ==========  ============  ==========================
T24    kept bus nets, two-ended response bus;  +5.2     -30.9 /     failed        31,077; 17.6%, up to 350%
       strip 99.90 um                                   +10.0       (GRT-0116)
T25    strip 123.66 um, buses as T23           +22.7    -34.2 /     failed after  first route 4,306 (11.7%);
                                                        +10.0       repair        89,120 after repair
T26    T24's RTL, strip 123.66 um              +21.2    +1.2 /      failed after  first route 149 (9.9%, up
                                                        +10.0       repair        to 127%); 39,716 after
T26G   T26 without the repair at global route  as T26   as T26      routed        149 tracks on 153 edges
=====  ======================================  =======  ==========  ============  ==========================

Crossing nets on the clock-tree databases (``scripts/strip_crossings.tcl``):

=====  ========  ========  ========  ========
run    x 152.8   x 214.5   x 276.4   x 400.0
=====  ========  ========  ========  ========
T23C   4,246     3,922     4,304     3,667
T24    4,171     3,730     4,072     3,569
T25    1,978     3,397     4,132     3,779
T26    1,987     3,229     3,926     3,660
=====  ========  ========  ========  ========

In T26 the output-row registers cross x 214.5 um 479 times, against 876 in T23C. The rest of
the strip's load is the slices' rows spread by bit along the whole strip, which the placer
prefers because the merge, the fetch and the fill unit are bit-sliced along it (floorplan note,
"Slice ports"); holding each port under its slice made timing worse in T06 to T08.
