Placed cells by class and step (T46)
====================================

Run T46 (commit 6d6b80d) places and routes 471,726 standard cells, 4 x 80,163 in the slice and
151,074 at the top, against about 300,000. Synthesis gives 62,059 cells in the slice and 82,211
at the top (82,233 instances with the 22 macros, the synthesis log's own count). The README and
``signoff/pending`` give 76,054 for the top, which this build's netlist does not bear out, so the
top grows 1.84 times from synthesis to routing and the slice 1.29 times. We read the databases
that each stage of T46 saved, from the synthesized netlist to the final database, with
``make cell-breakdown CELLS_FLOW=<build>/flow``, which writes ``build/cells/cell_breakdown.txt``.

Method
------

- Each stage's database gives its list of cells (no fill, tap or decap cells). A cell counts for
  the first stage of the unbroken run of stages that hold its name, and for the step of the
  flow that runs there. The class comes from the names that each step gives (``rebuffer``,
  ``hold``, ``load_slew``, ``max_length``, ``remap``, ``input``/``output``, ``clkbuf_``,
  ``slice_port_buffer_``, ``output_buffer_``, ``clkbuf_memory_``, ``_clock_delay``,
  ``clkbuf_eco_``), from the master for tie cells, and from the synthesized netlist for the rest.
  A ``rebuffer`` cell first seen after global placement was placed by that step's timing-driven
  repair. Every cell must fall in a class, or the script fails.
- The routed design is timed at FF with the flow's own constraints (scan enable free, as the
  flow repairs hold), the built tree and the flow's extracted parasitics. It gives the delay of
  every buffer, the clock arrival at every register and memory, and the hold slack at the end
  of every hold buffer.
- Each repeater (buffer or inverter outside the clock tree) is traced up through repeaters to
  its first other driver, and down to its end pins. The strip bus follows from that driver and
  the register names of the top (``u_router.delta_*``, ``u_fill.fill_*``, the ports' ``lk_*``,
  ``ro_*``, ``writeback_bus_*`` and ``request_bus_*`` registers) and from the kept nets
  ``response_*``, ``writeback_*`` and ``request_*``.
- The delay-optimal repeater spacing is sqrt(2 R (Cin + Cp) / (r c)), with R, Cin and Cp taken
  from the SS Liberty at 20 ps input slew and r and c from the platform's layer values
  (``setRC.tcl``). For ``BUFx4f_ASAP7_75t_SL`` on M4 (20.3 ohm/um, 0.189 fF/um) it is 94 um,
  and 108 to 185 um for the other strip drivers on M4 and M6.

Breakdown
---------

================================  ========  =====  ========  ========  =====  ========  ======================================
class                             slice     share  um2       top       share  um2       step that added most of them
================================  ========  =====  ========  ========  =====  ========  ======================================
synthesized flops                 15,628    19.5%  5,697.9   40,231    26.6%  14,668.7  synthesis
synthesized logic                 33,139    41.3%  4,183.3   18,143    12.0%  2,474.0   synthesis
synthesized inverters             10,459    13.0%  475.4     16,613    11.0%  789.2     synthesis
synthesized clock gates           9         0.0%   2.4       115       0.1%   30.2      synthesis
timing-driven placement buffers   7,999     10.0%  592.7     35,444    23.5%  3,917.7   global placement
setup repair, buffers             2,294     2.9%   185.0     11,439    7.6%   1,109.1   clock tree step (top), placement
setup repair, rebuilt logic       2,975     3.7%   313.5     6,239     4.1%   569.1     clock tree step, placement
hold buffers                      5,529     6.9%   446.0     9,169     6.1%   728.5     clock tree step, routed repair
limit repair, slew, load, fanout  397       0.5%   43.0      5,159     3.4%   617.8     placement repair
limit repair, wire length         0         0.0%   0.0       715       0.5%   66.8      placement repair
port buffers, ports               1,121     1.4%   83.2      1,300     0.9%   120.7     global placement
port buffers, slice outputs       0         0.0%   0.0       2,776     1.8%   323.7     slice port step before placement
port buffers after the tree       53        0.1%   4.0       5         0.0%   0.4       clock tree step
clock tree buffers                532       0.7%   109.5     2,580     1.7%   627.0     clock tree step
memory clock copies               28        0.0%   6.4       34        0.0%   5.7       clock tree step
slice clock delay, clock ECO      0         0.0%   0.0       9         0.0%   1.1       clock balance, clock ECO
tie cells                         0         0.0%   0.0       1,103     0.7%   48.2      placement repair
total                             80,163    100%   12,142.3  151,074   100%   26,097.8
================================  ========  =====  ========  ========  =====  ========  ======================================

The top holds 68,630 buffers and 18,390 inverters, the slice 11,659 and 17,062. Of the top's
82,211 synthesized cells 75,104 are placed (repair removed or rebuilt the rest), and 51,827 of
those carry another master than synthesis gave them.

Causes
------

**Timing-driven global placement keeps its buffers.** Global placement repairs the design for
its timing weights and keeps what it adds: 46,607 buffers at the top and 10,326 in the slice,
on top of the port buffers that the same step puts on every port. The step's log reads
"Timing-driven: repair_design delta area: 3786.251 um^2 (+21.45%)" and "Total timing-driven
delta area: 4134.20 (+23.42%)" at the top, against 704.68 um2 (+6.60%) in the slice. The setup
repair of the tree step removed 15,205 buffers and inserted 13,210, and 35,444 of the placement's
buffers are still in the routed top. This is the largest added class at both levels.

**Strip buses carry two to three and a half times the repeaters that their wire asks for.**

==========  =========  =====  =====  =======  =======  ==========  ===================================
bus         repeaters  added  trees  span um  um/rep.  optimal     most of the added ones
==========  =========  =====  =====  =======  =======  ==========  ===================================
response    8,865      6,539  2,475  98.4     33.5     1,980       timing-driven placement 5,217
fill        3,912      3,382  531    235.7    40.5     1,420       timing-driven placement 2,939
delta       3,332      2,796  575    187.1    35.1     1,026       timing-driven placement 2,362
write-back  2,817      1,328  2,313  26.0     23.1     133         timing-driven placement 652
lookup      416        416    64     272.3    49.3     189         timing-driven placement 358
request     270        79     249    15.0     14.0     0           synthesized inverters 191
==========  =========  =====  =====  =======  =======  ==========  ===================================

Added leaves out the inverters from synthesis, and optimal is the routed wire of each tree over
94 um. The fill and delta buses span 187 to 236 um per bit and hold a repeater every 35 to 41 um
of routed wire, where 94 um would give the least delay for a ``BUFx4f``. The write-back and
request buses are mostly local (26 and 15 um of span), because only the port's bus register and
the OR stages of the nearer ports lie on them. Beyond the six buses, 8,318 repeaters serve the
slice inputs, 8,087 the slice outputs (2,584 of them the fixed port buffers), 6,949 the
engine's ports and 11,336 the scan chains and scan enable.

**Hold repair of the top's write FIFOs.** 4,318 of the top's 9,169 hold buffers sit before the
write pins of the sixteen ``fakeregfile_64x64`` macros of the fill and write-back FIFOs, with
64,412 ps of delay between them. The kit's model of that macro asks 50 ps of hold at every
input, and its write clock arrives 49.7 ps after the launching register's on average. The
repair meets the sum with chains of ``BUFx2`` and ``BUFx4`` up to 11 long. The figures of
that model are estimates, since the macro is an abstract with one typical view.

**Hold repair by chains of small buffers.** The platform's cell bar (``*xp*``) keeps the delay
cells ``HB1xp67`` to ``HB4xp67`` from placement and the tree step, so their hold repair used
``BUFx2`` (17.2 ps at FF) and ``BUFx4`` (21.3 ps). Only the routed repair at the top, which runs
without the bar, took 965 ``HB1xp67`` and ``HB2xp67``. At the top 1,216 chains of two or more
buffers (4,086 buffers) lack no more than the 45.4 ps of one ``HB4xp67``, and in the slice 1,058
chains (2,568 buffers).

**Hold buffers on paths that meet hold without them.** Taking each chain's delay off its hold
slack at FF, on the routed parasitics, the median chain lacks -3.6 ps at the top and -8.3 ps in
the slice, and 4,552 of 4,977 chains at the top (3,622 of 3,945 in the slice) lack less than
one ``HB1xp67``. The repairs worked to a 10 ps hold margin on placement or global-route estimates, and the
routed design shows that most of the chains give more than the 8 ps uncertainty asks for.

**Hold by kind of path.**

====================================  =====  ========  =====  ========  ====================
kind                                  slice  delay ps  top    delay ps  mean skew, top (ps)
====================================  =====  ========  =====  ========  ====================
shift: scan hops                      3,091  51,781    1,349  22,429    5.9
register to register                  1,059  16,391    2,541  38,506    10.5
memory pins                           290    7,271     4,344  64,910    49.7 (FIFO macros)
input ports                           1,043  15,897    935    14,769
output ports                          46     747       0      0
launch or capture moved by balance    0      0         0      0
into or out of slice pins             n/a    n/a       0      0
====================================  =====  ========  =====  ========  ====================

The slice's scan hops are 56% of its hold buffers, 2,099 of them from the repair after global
route. Its input-port buffers are on the row input (``ri_*``). The clock balance made no hold
path short in this build: none of the 29 registers that it clocked higher up their branch
launches or captures a buffered hold path, and no hold buffer feeds a slice pin, with or without
the four slice clock delay buffers.

**Setup repair.** The setup repairs added 11,439 buffers and 6,239 cells of rebuilt logic at the
top (11.7%), most in the tree step, where the log reads "Removed 15205 buffers", "Inserted 13210
buffers" and "Resized 100568 instances" for the first round. In the slice they added 5,269
(6.6%).

**Limit repair and tie cells.** The placement repair at the top found 340 slew violations, 47
capacitance violations and 2,402 long wires, and inserted 8,833 buffers in 2,310 nets, of which
5,712 stay. It also added 1,101 tie cells ("Tie cells held too many pins or too much wire"). The
slice keeps no tie cells: the 48 of its netlist are gone after global placement.

Attempts to lower the count
---------------------------

We made three attempts at the two largest added classes, each from the T46 build with only the
named change, judged at global routing and then through detailed routing and the flow's routed
timing (``make ete_slice-route-timing``, ``make ete_engine-route-timing``). None kept every
target, so the layout of record stays T46's.

- **A1, placement keeps none of its buffers** (``GPL_KEEP_OVERFLOW = 0``, runs S28 and T47): timing-driven global
  placement times its iterations with its own repair and then drops it. In the slice the later
  repairs put the buffers back and more: 81,200 cells (+1,037), 6,755 hold buffers (+1,226),
  routed setup +1.5 ps at SS and hold +6.3 ps at FF, so we kept the slice as it was and tried
  the top alone on T46's slice. The placed top had 130,786 cells against 141,114, and 144,864
  against 150,371 at global routing, but global routing overflowed by 5,483 tracks on 3,783
  gcell edges against 150 on 131. The detailed router stopped with 165,466 violations ("2
  start(s) in a row left 165466 violations or more, and the router rests"), and extraction
  refused the layout. Spread through the strip, the placement's buffers keep its cells apart
  enough to route; without them the strip packs tighter than its tracks allow.
- **A2, delay cells for hold** (runs S29 and T48): the tree step's repair may take ``HB1xp67`` to ``HB4xp67`` (RVT
  and LVT), which the platform's bar of ``*xp*`` cells kept out. The slice's tree step inserted
  2,019 hold buffers against 2,888, and the routed slice has 79,428 cells (-735), 2,709 of them
  delay cells, with setup +22.0 ps at SS and hold +7.7 ps at FF, both better than T46's. The top's
  tree step inserted 5,542 hold buffers against 8,571, with setup -0.1 ps against -4.8 ps, and
  global routing overflowed by 334 tracks. The routed top had 147,930 cells (-3,144), 465,642 over
  the engine (-1.3%), but missed setup by 73.9 ps on 1,000 endpoints (-17.7 ns) and hold by 3.6 ps
  at FF. The worst paths are clock-gate enables whose launching register is clocked 220 ps
  after the gate (545.6 against 325.2 ps of latency), so the miss comes from this draw's clock
  balance, which the new slice views started, not from the delay cells.
- **A3, A1 and A2 together** at the top, on A2's slice (run T49): setup -7.9 ps after the tree step, 146,814
  cells at global routing and an overflow of 12,804 tracks on 10,112 edges. We stopped it in
  detailed routing with 334,484 violations in the second iteration, where T46 had 3,030.

==========  ================  ================  ==============  =========  =========  ==========
attempt     slice cells       top cells         GR overflow     setup SS   hold FF    state
==========  ================  ================  ==============  =========  =========  ==========
T46         80,163            151,074           150 tracks      +1.3 ps    +4.6 ps    of record
A1          81,200 (slice)    144,864 at GR     5,483 tracks    none       none       not routable
A2          79,428            147,930           334 tracks      -73.9 ps   -3.6 ps    timing missed
A3          79,428            146,814 at GR     12,804 tracks   none       none       stopped
==========  ================  ================  ==============  =========  =========  ==========

Setup and hold are the top's routed figures where it was routed (the slice's are in the list
above). A2's slice alone would save 2,940 cells over four slices with better slack, but it
changes the slice views and so sends the top into a new draw, which A2's own top shows can miss
by 74 ps. The count stays far above 300,000 with each attempt: synthesis alone gives 330,447,
and the repairs and the tree that timing needs add 29% in the slice and 84% at the top. The
specification's planned size is corrected by class in its "Sizing" section.

No attempt lowered the strip's track demand: A2 left the global route's overflow near T46's (334 against 150 tracks), and A1 raised it 36-fold. So we did not run the strip trial again, and the strip stays at 123.66 um and the top at 1.60:1.

What the data do not show
-------------------------

- Why the timing-driven placement put each buffer where it did, and whether the setup repair
  would have added them later anyway. A trial with the placement's repair kept back is needed.
- Whether the bus repeaters were placed for slew rather than delay. The slew-limited length of
  each driver was not computed, and the optimal spacing is for a point-to-point line, while the
  fill and delta buses are trunks with taps at four ports.
- Hold at SS and in the shift mode's own constraints: the hold figures are from FF with scan
  enable free. The hold need of a chain ignores the wire that its buffers add or take away.
- Whether the limit repair buffered nets that meet slew without the buffer. The log's count of
  nets that "meet their limits too narrowly" (1,140 at the top, 266 in the slice) hints at it,
  but the script does not time a net without its buffers.
- A cell that was removed and added again under the same name within one stage counts for its
  first stage.

Checks of the script
--------------------

Pointed at a build with no flow (``CELLS_FLOW=/tmp/hcells/nowhere``), the target failed with
"FAIL cell-breakdown: no database .../ete_slice/results/asap7/ete_slice/base/1_synth.odb". With
one line of a stage's cell list changed to ``cel``, the Python step failed with
"FAIL cell-breakdown: .../3_place.cells:5: unparsed line" and wrote no table.
