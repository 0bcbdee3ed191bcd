Top static drop (T30S, P01 to P22, T35S, T38 to T42, T42S)
==========================================================

The top's full sign-off run T30S failed its ``ir`` check: 6.37% (44.6 mV) on VDD and 6.99%
(48.9 mV) on VSS, against the top's 2%, with 464 bump points a rail (``[power] sources``) and each
slice counted at its own run's 201 mW.

Where the drop lay
------------------

The ``ir`` check's own files of T30S (``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``) were
read:

- The worst pins were the four slices (0.6554 to 0.6566 V) and the sixteen FIFO memories along
  the south edge (0.660 V and below). The logic of the strip dropped less.
- Each slice's current enters the top's grid at one point of each of its 51 M6 supply pins: the
  pin's midpoint, at the slice's centre line (x = 400.212 um for slice 2). From there 5.6 mA a
  pin runs along the 0.288 um M6 strap to the nearest M7 strap, 3.1 um away on one side and
  7.7 um on the other (6.4 mA on the segment 400.212 to 403.352 um); some 26 mV of the slice's
  44.6 mV lies in those few microns of M6. The slice itself spreads that current over its whole
  area, and enters each pin at every crossing with the slice's M5 straps.
- The memories (8.5 mW each, 8.4 by 28 um, supply pins on M4 bars) were fed by the strip's own
  M5 straps, two a memory and one cut to each bar, M6 every 5.4 um and M7 every 10.8 um.

Grid trials
-----------

Each trial rebuilt the top's grid on T30's routed database with ``pdngen`` from a changed
``flow/ete_engine/pdn.tcl`` and solved it with the router's own drop analysis
(``analyze_power_grid``), with the same instance powers and bumps as T30S and the platform's
layer resistances, M7's for M8 and M9 (the values of the check's own model). That analysis spreads a slice's power over the crossings
of its pins with the top's M7 straps, so its slice figures are lower than the ``ir`` check's.
P01 is the grid of T30.

====  ======================================================================  =========  =========
run   grid                                                                    VDD mV     VSS mV
====  ======================================================================  =========  =========
P01   T30: M7 0.544 um / 10.8 um; M8 and M9 1.6 um / 20 um; memories on M5    48.4       57.4
P02   M8 and M9 every 10 um                                                   39.4
P03   P02, M7 every 5.4 um                                                    35.5
P04   P03, memories: M5 every 1.35 um, M6 every 2.7 um                        22.9
P05   P02, memories: M5 1.35, M6 2.7 and M7 2.7 um, joined to M8              18.4
P06   P05, M8 and M9 every 6 um                                               14.2 (*)
P07   P05, memories' M5 every 0.675 um                                        17.3
P08   P05, M8 and M9 2.0 um wide                                              15.6       18.0
P09   P08, M7 every 5.4 um                                                    15.4
P10   P08, memories' M6 every 1.35 um                                         15.1
P11   P08, memories' M7 every 1.35 um                                         13.8       15.9
P12   P08, memories' M5 every 0.675 um                                        14.3
P13   P08, M8 every 6 um (2.0 um wide)                                        12.3       13.7
P14   P13 with M8 1.6 um wide every 5.4 um                                    13.3       15.3
P15   P13 without the memories' own straps                                    34.4       36.4
P16   P13 with only the memories' M5 straps (every 1.35 um)                   16.5       18.8
P17   P16 with the memories' M5 straps every 0.675 um                         14.9       16.4
====  ======================================================================  =========  =========

(*) P06's bumps stood where T30's M9 straps were, some of them off P06's straps.

P11 and P12 block most of M5 and M7 over the memories, which the fabric ports' wires cross from
the pins on the south edge, and were not taken. The top was then routed with P13 (T31, T32),
P16 (T34), P13's M8 and M9 alone (T36) and P16 with the memories' M5 every 2.7 um (T37), each
with the flow of its time (run record "Top clock balance after the tree"). Every grid change,
even one on M8 and M9 only, which carry no signal, led global placement to another result, and
each of those tops missed setup by 67 to 112 ps after routing, or by 85 to 89 ps before the
routed repair, where T33 on T30's grid missed by 38.9 ps there and met after it. The grid
therefore stayed T30's, and the drop open, until the grid was completed after placement (next
section).

The bumps stayed 40 um apart a rail (``scripts/power_sources.py``, which now sets them on a 40 um
array rather than on every second strap, so that the bump pitch does not follow the straps').

The same P13 grid, solved by the ``ir`` check's own solver (openroad's ``analyze_power_grid``
with the check's model of a block, on T30S's layout), read 26.9 mV at the slices: their power
still enters at the pins' midpoints, where the router's analysis, which spreads it over the
crossings with the top's M7 straps, reads 3.8 to 7.9 mV there.

``make ir-check`` (``scripts/ir_inputs.py`` and ``tools/ir_check.tcl``) solves the routed top
with the router's analysis, the powers of the top's sign-off run and the same bumps. On T35's
layout, with T35S's powers (975.7 mW), it read:

::

  FAIL ir/VDD: worst drop 48.39 mV, 6.91% of 0.70 V (limit 2.0%), 431779 pins
    48.39 mV u_writeback.g_macro[6].u_row.u_macro at 551.3620 15.0240
  FAIL ir/VSS: worst drop 57.43 mV, 8.20% of 0.70 V (limit 2.0%), 431779 pins
    57.43 mV u_writeback.g_macro[1].u_row.u_macro at 481.8100 15.0240

and 16.7 to 20.0 mV (VDD) and 11.1 to 11.8 mV (VSS) at the slices, where the sign-off run T35S
read 44.6 mV (VDD, slice 2) and 48.9 mV (VSS, slice 3). On T30's layout with T30S's powers the
check read the same 48.4 mV and 57.4 mV, and failed.

Grid completed after placement (P18 to P22, T38 to T42)
--------------------------------------------------------

Since every grid change built at the floorplan placed the top anew, the grid is now built twice
(``flow/ete_engine/pdn.tcl``): the floorplan builds T30's grid, which placement sees, and
``flow/ete_engine/grid_after_place.tcl`` builds it again, complete, after placement and ahead of
the clock tree. All additions lie over the macros or above M7, where no cell stands. T38's
floorplan and placement databases were byte for byte those of T35.

The drop of each grid was solved with the ``ir`` check's own model, rebuilt in a script of the
run's notes: openroad's ``analyze_power_grid`` on the routed DEF with the check's layer
resistances, each instance's power from T35S (each slice's 201 mW at its pins, the memories' and
cells' from T35S's power check) and the bumps as the net's only pin. On T35's layout it gave the
figures of T35S exactly (P18). P19 to P21 rebuilt the grid on T35's routed database; P22 is the
routed T39.

====  ======================================================================  ===========  ===========  ===========
run   grid and bumps                                                          VDD mV       VSS mV       memories mV
====  ======================================================================  ===========  ===========  ===========
P18   T30's grid, T35's bumps (the check's model, on T35)                     44.6         48.9
P19   P13, and over each slice M7 straps 10.8 um apart placed so that a       15.0         15.6         11.5 / 11.8
      VSS and a VDD strap flank the midpoint of the slice's supply pins
P20   P19 with M9 every 6 um                                                  14.2         15.2         10.8 / 10.9
P21   P20, each bump's 16 um pad feeding every M9 strap of its rail under it  11.0         12.1         7.8 / 8.3
P22   P21's grid and bumps on T39's routed layout                             11.0         12.1         7.8 / 8.3
====  ======================================================================  ===========  ===========  ===========

In P18 some 26 mV of a slice's drop lay in the few microns of M6 between a pin's midpoint, where
the check feeds the slice's power in, and the nearest M7 strap; with straps flanking that
midpoint (P19) the slices dropped 14 to 15.6 mV, led by the distance from each slice's centre
line to the nearest bump column (7.6 to 15.4 um). M8 is at its widest (2.0 um, the LEF's
MAXWIDTH). With M9 every 6 um a 16 um pad lies over three straps of its rail, which it joins
(P21, ``scripts/power_sources.py``): 1.58% on VDD and 1.73% on VSS, against 2%.

The top was then routed with the grid completed after placement:

====  ======================================================================  ==========  =========  ================
run   change                                                                  clk (SS)    fclk       hold
====  ======================================================================  ==========  =========  ================
T38   grid P19 completed after placement                                      +1.9 ps     +84.6 ps   +4.2 ps (FF)
T39   grid P21 completed after placement                                      -0.2 ps     +72.7 ps   +8.3 ps (SS)
T40   T39 with the routed repair aiming 9 ps above zero setup                 -54.0 ps    +71.5 ps   +8.5 ps (SS)
T41   T39 with every net extracted exactly in the routed repair               -0.6 ps     +72.1 ps   +8.5 ps (SS)
T42   T39 with the constraints read again in the routed repair (aaceab0)      +5.8 ps     +72.1 ps   +8.4 (SS), +4.6
                                                                                                     ps (FF)
====  ======================================================================  ==========  =========  ================

(The flow's timing of each routed top, ``make ete_engine-route-timing``.) T38's placement was
T35's, and from the clock tree on it differed only by the grid over the macros and above M7, yet
the routed repair ended 2.5 ps below T35. The grid of T39 differs from T38's on M9 only, which
carries no signal, and the routed result moved again by 2 ps. T39 and T41 each missed on one port
path (``scan_out[211]``, ``scan_out[183]``, from slice 1's scan outputs), where the routed repair
had counted +3.5 ps. Port budgets count from the register nearest the mean clock arrival, which
the constraints pick when they are read: the routed repair read the flow's constraints, with the
register picked on the tree as placed, while sign-off and the flow's own timing pick it on the
routed tree. T40 aimed higher on those same budgets and lost 54 ps on 47 ends to new wires.

The routed repair now extracts the routed wires and reads the constraints again before its first
round (``tools/route_eco.tcl``), so that it counts the budgets from the register that sign-off
picks. T42, the flow of commit 0d42e61, met: the repair's own figure after its last kept round
(+5.6 ps) and the flow's timing of the routed top (+5.8 ps) now agree.

The top's sign-off run T42S on T42's layout, with T42's own powers (975.5 mW), passed ir: 1.57%
on VDD (11.0 mV) and 1.72% on VSS (12.0 mV), led by the slices, as P22 foresaw. ``make ir-check``
on the same layout and powers:

::

  PASS ir/VDD: worst drop 8.22 mV, 1.17% of 0.70 V (limit 2.0%), 431215 pins
    8.22 mV u_writeback.g_macro[3].u_row.u_macro at 511.1860 15.0240
  PASS ir/VSS: worst drop 10.61 mV, 1.52% of 0.70 V (limit 2.0%), 431215 pins
    10.61 mV u_writeback.g_macro[2].u_row.u_macro at 492.6100 15.0240
