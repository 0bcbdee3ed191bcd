Floorplan
=========

The engine is laid out at two levels. The slice is hardened once and placed four times in a row
along the north edge of the top, and the top's own logic lies in a strip under the slices. The
sizes below follow the rules of the specification (section "Floorplan") with the cell areas of
the first synthesis at full size. The scripts find every memory, slice and port by query, so
they hold for any build of the RTL that keeps the interface.

Slice
-----

Outline
~~~~~~~

The outline is sized by the specification's formula, with 60% of the core taken by cells and
memories, from the first synthesis of the complete slice at ``LANES`` = 8 (63,852 cells). The
strip trial of the top (below) needed a taller strip than planned, so the slice was traded from
1:2 to 1:1.8 at the same area, as the specification allows, to keep the top near 2:1.

=====================================  ==================
figure                                 value
=====================================  ==================
memories, from the kit's LEF           14,928 um2
cells, first synthesis at 8 lanes      9,559 um2
core area, (14,928 + 9,559) / 0.6      40,812 um2
core, 1:1.8 tall                       150.55 x 271.08 um
die, with 1.08 um margins              152.71 x 273.24 um
memory share of the core               37%
=====================================  ==================

The core width is a whole number of sites (0.054 um) and the height a whole number of rows
(0.27 um). Later syntheses at 8 lanes gave 9,480 to 9,592 um2 (runs S03 to S06), and the
outline is sized again when the cell area moves by more than that.

Memories
~~~~~~~~

Every memory has its pins on its west edge in ``R0``, so ``MY`` turns them east. Memories
stand in facing pairs across a channel that holds the logic beside their pins, and pairs stand
back to back 2.16 um apart, with no rows between them. The outer memories are flush with the
core, so no narrow rows are left at the edge.

- The hot store is the middle band, two banks of four ``fakeram_256x128``, 168.48 um tall,
  starting 32.38 um above the core's south edge. Bank 1 stands 0.48 um above bank 0, because
  its lowest pins lie 0.048 um from its edge and broke spacing to bank 0's obstruction when the
  banks abutted. The two lane channels are 40.7 um wide and hold the accumulate lanes.
- The eight sketch memories (``fakeregfile_128x64``) stand in four pairs along the north edge.
  Their M4 obstruction stops 0.1 um short of the pin edge, and whether the router's vias there
  break spacing depends on where the M3 and M5 tracks cross the pins. Every sketch memory
  therefore stands 0.270 um past a multiple of 0.432 um (the common pitch of sites and M3 and
  M5 tracks), the offset of the memories that routed clean.
- The four slot-map ways (``fakeram7_128x64``) stand over the hot-store columns, midway between
  the hot store and the sketch, so that the ID compare sits between the ways and the hot-store
  address. The north band above the hot store is 70.7 um tall.
- A soft blockage 10 um tall under the middle half of the sketch row keeps room for the revision
  B margin compare. A density limit on it would be the better form, but a soft blockage with a
  limit can't be written to DEF, which the sign-off command reads.

Every memory pin is an M4 stub, which the router reaches only on an M4 track, so every memory
stands a whole number of M4 pitches (0.048 um) above the die's origin. Off that grid no memory
pin had an access point.

Cells keep 1 um from every memory (``MACRO_PLACE_HALO``), and rows end 2 um from it.

Pins and layers
~~~~~~~~~~~~~~~

All 1,374 pins are on the south edge, alternating between M3 and M5, in the order of the
interface table. Signals route on M2 to M6. The supply grid has rails on M1 and M2 and straps on
M5 (every 2.7 um) and M6 (every 5.4 um), and the M6 straps are the slice's supply pins, which
the top's M7 straps cross. The memories' M4 supply bars are reached from every M5 strap that
crosses them, with no halo around the memories. A row that ends beside a memory feeds its last
cells through the 18 nm rails from the nearest M5 strap, so each memory's clock buffer is moved
along its row onto a pair of M5 straps after the clock tree (``flow/ete_slice/post_cts.tcl``):
at the memory's pin, with straps every 5.4 um, these buffers set the slice's worst static drop
(2.69% on VSS in run S19, against 1%).

Every port but the clock has a buffer, which is moved to its pin and fixed there after global
placement (``flow/ete_slice/port_buffers.tcl``). Left to the placer, an output's buffer stood up
to 170 um inside the slice, and the slice's timing views then gave the top that wire behind the
output: 44 fF of pin capacitance on ``ro_data[244]`` and up to 650 ps of slew at the top, against
a limit of 320 ps. With the buffers at the pins the views give 0.3 fF. A scan output's buffer is
added after the clock tree, at its pin, where the chain's last flop also drives its own logic.

Clock tree
~~~~~~~~~~

One tree of SLVT buffers clocks the slice's 15,628 registers and clock gates from ``clk``.
The memories' 28 clock pins are taken off the clock net before the tree is built, so that the
tree builder gives them no tree of their own that would reach them ahead of the registers.
Afterwards each memory clock pin gets its own copy of the nearest leaf buffer, fed from the
same net as that leaf, because one memory clock pin loads as much as some forty register clock
pins. Clock wires are estimated as M5 wires until they are routed.

The tree was first built of the RVT buffers that the tree builder picked itself, with 357 to
379 ps of latency. The 5% derates on the branches below the common root then cost about 20 ps
on the worst setup paths, and SLVT buffers brought the tree to 246 to 267 ps (run S17). After
routing, at the slow corner with derates, the registers are clocked 220 to 270 ps after the
port and the memories up to 295 ps after it, which gives the memory inputs more hold margin and
the memory read paths less setup margin.

Port budgets count from the register at the mean arrival of the built tree, so the constraints
are read again after the tree is built and before timing is repaired. The flow repairs port hold
15 ps beyond the budgets, because it picks that register from the estimated tree and sign-off
picks it again on the routed layout.

The scan enable reaches its 15,628 scan flops through a buffer tree that the placement repairs
build. Every output port gets a buffer of its own after the tree is built, where its driver is
no buffer or its net also feeds logic, as at the scan outputs.

Routing
~~~~~~~

Global routing keeps back 25% of the tracks on M2 and M3, which the pins are reached on, 15% on
M4 and M5 and 5% on M6. With 25% on every layer, 219 gcell edges were over capacity at the south
pin row and at the hot-store pin edges (run S12). Each run since has ended global routing with 4
to 9 gcell edges one track over the reduced capacity, each with free tracks, and detailed
routing with no violation. The tracks that the router uses to reach the memory pins decided the
memories' positions (see Memories above).

Revision B ECO
~~~~~~~~~~~~~~

Revision B's slice is made from revision A's routed slice by a script (``make revb-eco``), so
macros, pins, power grid and clock tree stay as they are. The changed registers' cones come from
a synthesis of the patched RTL and reuse the nets of the routed slice that carry the same
function. Where several nets qualify, the patch takes the one driven nearest to the register
that it patches, or for a new register to the registers that its input reads. Each new cell is
placed where the half-perimeter of its nets is least, with every other cell locked, and dead
logic is swept. Each new flop joins the nearest clock leaf that keeps at most 56 sinks and the
chain of its nearest scan flop. The patch's paths are repaired on the routed wires, where only
cells within 6 um of a new cell may give way, and the touched nets are routed again. The new
cells are sized first with revision A's cells held. The first read-back cells of
``SLICE_CFG[7:4]`` stand beside the configuration unit's select terms, about 110 um from the
installs count, so those four nets get buffers, and a last repair at the clock's period may
resize revision A's cells. On the slice with the lanes' forwarding, run R11 added 139 cells and
resized none, against a limit of 150, and moved none of the 400 allowed. The compare met setup
by 11.0 ps at SS and hold by 57.8 ps at FF (run record "Revision B on the new slice layout").

Top
---

Outline
~~~~~~~

=====================================  ==================
figure                                 value
=====================================  ==================
slices, in a row, all ``R0``           4 x 152.71 um
channels between slices                8.64 um
strip under the slices                 123.66 um (458 rows)
die                                    638.93 x 399.06 um
aspect                                 1.60:1
=====================================  ==================

The channels carry only wires, so a soft blockage keeps cells out of them.

Strip height
~~~~~~~~~~~~

The specification's first strip of 72.1 um counted the buses at the middle of the strip. The
global-routing trial of the placed top at 75.06 um (runs T03 and T07) asked for 93%, 96% and
109% of the horizontal capacity of M2, M4 and M6, and 23% of the die was over what detailed
routing can fill. At 99.90 um, with the memories centred in the east half (T12), the same
layers are at 61%, 69% and 71%, and no gcell is above 1.5 times capacity. The run record
"Strip height by global routing" has the figures and pictures.

The full top with its clock tree still overflowed at 99.90 um (runs T22G and T24: 17.6 to 19% of
the die over what detailed routing can fill), since the slices' rows are spread by bit along the
whole strip. At 123.66 um (458 rows) the first global route ends 149 tracks over and detailed
routing finishes (T26, T26G). That is as tall as the strip can be with the top at 1.60:1, the
lowest ratio that the project's floorplan check takes for the specification's "about 2:1"; the
requirement is approximate, and the slice is already at 1:1.8. The run record "Top global
routing" has the figures.

Slice ports
~~~~~~~~~~~

Each bit of a slice's output buses meets the same bit of the other three slices in the response
merge and the fetch, so the four copies of a bit lie up to 486 um apart along the strip. We
first held each slice port, and then only its registers on the slice pins, in a band under its
slice. Both made timing after placement worse than a free placement (-769 and -721 ps against
-294 ps on ``clk``, runs T06 to T08), because those registers also drive the shared buses along
the strip. Free placement put the capture registers beside the merge instead, and the wire
from the slice pin then took the whole cycle (T14).

``flow/slice_ports.tcl`` now places these cells before global placement and fixes them:

- a buffer (``BUFx4f``) at every slice output pin, in the rows just under the slice, since the
  slice's output drivers are sized for a short stub and spent 250 to 340 ps driving the wire to
  the first buffer that repair put on it. The buffers on the scan outputs are left to repair,
  which buffers the long run to the engine's scan ports only behind a driver that it may touch;
- every register that drives a credit of one slice, at its pin;
- every register that drives a lookup input, or the valid or kind of the row input, of one
  slice, up to 150 um from its pin toward the ``pu_lk`` pins. At the slice's pin the lookup
  inputs are due about 350 ps after the edge, so the lookup register can stand that far back,
  and the run from the lookup window to slice 3 then fits the cycle after the window's
  selection (review finding L7). The row input's valid and kind come from the router and the
  fill, and the placer had put slice 3's valid register under slice 1;
- every register that takes a slice output directly or through one gate, and drives at most 16
  loads, 45% of the way from its pin toward the mean place of the same pin on the four slices,
  and 45% of the way down the strip, so that the pin side and the merge side each get a share of
  the distance;
- each copy of a port's hot flag, at the mean place of the output registers of the share of the
  row that it gates, since the placer took these copies to the merge.

The row inputs (``ri_*``) come from the fill logic beside the fill FIFO and are left to the
placer, because with their registers at the pins the path from the fill FIFO to slice 0 became
one cycle of 450 um (T15b). The run record "Slice ports after placement" has the rounds.

Memories
~~~~~~~~

The sixteen FIFO memories (``fakeregfile_64x64``) and the two fetch-context memories
(``fakeram_256x64``) stand along the south edge of the east half, where fewer buses pass: the
fill FIFO nearest the middle, then the write-back FIFO, then the fetch context beside the
request pins. They face each other in pairs across 10 um channels, and the row of eighteen is
centred in the east half, which leaves the middle of the strip to the merge and fill logic
(run T12 halved the global-routing overflow against T09, where the row began at the middle).
Ports on M5 and M7 pass over their M1 to M4 obstructions.
Every memory pin is an M4 stub, so each memory stands a whole number of M4 pitches above the
die's origin and at the same phase of the M3 and M5 tracks as the slice's memories; at the
core's edge (1.080 um) the router found no access point to any of their 3,154 pins (run T17).

Pins
~~~~

Every port is on the south edge, on M5 and M7. The pooling-unit ports fill the west half and the
fabric ports the east half, so that the response and fill buses meet at the middle. The scan
ports of slices 0 and 1 stand at the west end and those of slices 2 and 3 at the east end. Top
chains are stitched in vertical stripes in x order, so chains 0 to 59 end at the west end and
chains 60 to 127 at the east end.

Clock tree
~~~~~~~~~~

The tree is built for the top's registers first, with the memories' and the slices' clock pins
off the net; the slices' branch follows, balanced by the insertion delay of their timing views,
and each memory clock pin gets a copy of its nearest leaf buffer (flow/ete_engine/pre_cts.tcl,
flow/ete_engine/post_cts.tcl, flow/post_cts.tcl). After the first repair, flow/ete_engine/clock_balance.tcl repairs the
``test_mode`` nets, moves port registers clocked over 25 ps after their clock's mean up their
branch, and gives each slice clock buffers while the paths out of it keep over 10 ps more slack
than those into it.

After the routed repair, the clock ECO (flow/ete_engine/clock_eco.tcl) gives the registers that
the balance hung on an upper net of the tree a chain of clock buffers among them, chosen to keep
their routed arrival, so that no register clock pin sees the slew of an upper net; and a slice
whose clock pin lags the others against the top's registers that face it gets a clock buffer at
its pin, so that its port registers stay within 30 ps of the top's. Only the new buffers are
placed and only the changed nets routed again (run record "Top clock balance after the tree",
T45 and T46).

The balance moves only the registers behind the data ports, and the scan chains are stitched
again along the tree after it, so the last register of a chain, which sign-off counts as a port
register of ``scan_out`` in every mode, can stand on a late leaf. In the final stage, on the
filled and routed top, flow/ete_engine/port_clock_eco.tcl moves each port register clocked more
than 34 ps (late arrival at SS) after its clock's mean onto the leaf of a nearby register
clocked near the mean, on the same branch top, where the leaf's registers keep 8 ps of slack
with the added wire; failing that, onto a chain of new clock buffers from a net of its own
branch. Only the nets that lose or gain a clock pin are routed again (run record "Layout of the
mended slice", L09).

Timed flat with the slices, the input budgets count from the mean arrival over the slices'
registers too, which the balance clocks later than the top's, so the top's input paths have less
time there than in its own timing (17.4 ps on ``clk`` in L09). After the port register ECO,
flow/ete_engine/input_port_eco.tcl gives every path from a data input 21 ps of setup in the top's
own timing: a clock gate whose enable is short gets the inverting gate and inverter behind its
enable made one gate beside it, fed by a new buffer from the input buffer; the short registers on
one leaf get a clock buffer of their own where their other paths and the port skew allow; and
LVT or RVT cells on the worst remaining paths become SLVT where that keeps hold (run record
"Layout of the mended slice", L10).

Power
~~~~~

Rails on M1 and M2 and straps on M5 and M6 serve the strip. M7 straps run over the whole die,
10.8 um apart, and cross the slices' M6 supply pins, and an M8 and M9 mesh carries the supply
from the bumps. The cut pitches of the M6 to M7 and M8 to M9 connections keep the via arrays
within the deck's spacing.

The grid is built twice (flow/ete_engine/pdn.tcl). Placement sees the floorplan's grid, whose M8
and M9 straps are 1.6 um wide at a 20 um pitch. After placement, ahead of the clock tree, the grid
is built again complete (flow/ete_engine/grid_after_place.tcl): M8 and M9 2 um wide at a 6 um
pitch; over each memory, straps of its own on M5 (1.35 um), M6 and M7 (2.7 um) up to M8; and over
each slice, M7 straps every 5.4 um, placed so that a VSS and a VDD strap flank the midpoint of
the slice's supply pins. These additions lie over the macros and above M7, where no cell stands. Built at
the floorplan, any grid change gave global placement another result, and each such top missed
setup after routing (run record "Top static drop").

The bumps stand 40 um apart for each rail, the two rails' arrays offset by half a pitch in x and
y, and a bump's 16 um pad feeds every M9 strap of its rail under it along its whole width, as
points 2 um apart (scripts/power_sources.py, which writes them into the top's sign-off
configuration).

Scan
----

Flops are swapped for their scan twins after the floorplan, and chains are stitched after the
first global placement. The flops of one clock are cut into as many vertical stripes as that
clock has chains, and each chain runs north through the west half of its stripe and back south
through the east half, so that both of its ends lie near the south edge. A chain never ends on
the first stage of a synchronizer. The kit has no scan flop with an asynchronous reset, so the
flops of the reset synchronizers stay out of the chains (18 at the top, none in the slice, run
T13).

=======  ===========  ======================  ==================
level    clock        chains                  flops per chain
=======  ===========  ======================  ==================
slice    ``clk``      0 to 47                 325 to 326 (S05)
top      ``clk``      0 to 119                282 to 283 (T09)
top      ``fclk``     120 to 127              162 to 163 (T09)
=======  ===========  ======================  ==================

Checks
------

``scripts/check_floorplan.py`` holds each level's placed DEF and flow settings to these targets,
and ``make ete_slice-check`` and ``make ete_engine-check`` run it. A miss that ``signoff/pending``
lists is printed as pending.

=====================  ==================================  ==================================
target                 slice                               top
=====================  ==================================  ==================================
outline                height over width 1.75 to 2.2       width over height 1.6 to 2.2
utilization            55 to 72% after placement           not held
memories               count, inside the core, no          count, inside the core, no
                       overlap, ``R0`` or ``MY``           overlap, ``R0`` or ``MY``
keep-outs              no cell within the halo             no cell within the halo
slices                                                     one row at the north edge, all
                                                           ``R0``, channels of at most 10 um
pins                   south edge, M3 and M5               south edge, M5 and M7
routing layers         M2 to M6, supply up to M6           M2 to M7, supply up to M9
scan                   48 chains, at most 350 flops,       128 chains, at most 350 flops,
                       one clock each, every scan flop     one clock each, every scan flop
thresholds             at most 35% of cells in SLVT        at most 35% of cells in SLVT
=====================  ==================================  ==================================
