Strip height by global routing (T03, T07, T09, T12)
===================================================

The specification sets a first strip of 72.1 um from the bus count at the middle of the strip,
and leaves the height to a global-routing trial of the placed top. We ran the top's global
route once on each placed layout, with the flow's layers (M2 to M7) and its 25% reserve on every
layer, and let it end with overflow (``make route-trial``). The pictures in this folder were
drawn by ``scripts/congestion_picture.py`` from each trial's DEF and congestion report. They show
the gcell edges that were over capacity: yellow up to 1.5 times, orange up to 2 times, red beyond.

=====  =========  ==================================  ==========  ==========  ==========
run    strip      layout                              M2          M4          M6
=====  =========  ==================================  ==========  ==========  ==========
T03    75.06 um   empty slice views, 141 um slices    80.6%       88.7%       98.5%
T07    75.06 um   placed slice views, 145 um slices   93.0%       96.2%       109.3%
T09    99.90 um   placed slice views, 153 um slices   65.2%       72.5%       75.7%
T12    99.90 um   as T09, memories centred            61.2%       69.2%       71.4%
=====  =========  ==================================  ==========  ==========  ==========

The percentages are demand over capacity of the horizontal layers, which carry the buses along
the strip, over the whole die.

=====  ================  =====================  ============================  ============
run    overflow total    die over capacity      tightest gcell                wirelength
=====  ================  =====================  ============================  ============
T03    753,799           19.8%                  1498% at (301.0, 77.5)        3.61 m
T07    808,178           23.0%                  1048% at (308.9, 76.4)        4.06 m
T09    234,699           14.9%                  142% at (323.8, 100.3)        3.68 m
T12    125,948           11.8%                  138% at (346.6, 20.5)         3.56 m
=====  ================  =====================  ============================  ============

T03 was routed while the slice was an empty shell, so its abstract left M3, M4 and M7 open over
the slices; its picture is ``ete_engine_strip75_trial1.png``. In T07 the slices blocked M1 to M6
as the real slice does, and the strip at 75 um needed more horizontal tracks than it had on M6
and nearly all of them on M2 and M4. The overflow sat at the middle of the strip, where the
response and fill buses meet and the first FIFO memories stand, and along the slices' south
edges.

Decision
--------

The strip went to 99.90 um (370 rows), which brings the horizontal demand of T07 to about 75%
of capacity. To keep the top near 2:1, the slice went from 1:2 to 1:1.8, as the specification
allows once the strip is known: the slice core is 150.55 x 271.08 um at the same area, and the
top die 638.93 x 375.30 um (1.70:1). The north band of the slice keeps 70.7 um for the slot map
and the sketch.

T09 (``ete_engine_strip100_trial2.png``) has its overflow below 1.5 times capacity everywhere but a
few gcells, still at the middle of the strip beside the first fill FIFO. Global routing left
-763 ps of setup slack on ``clk`` with global-route parasitics, against -415 ps after placement.

Memories off the middle
-----------------------

In T09 the FIFO memories started at the middle of the strip, under the point where the response
and fill buses meet. In T12 the row of eighteen memories is centred in the east half instead,
which moves its west end 22 um east. T12 ran on the same slice views and top synthesis as the CI
run T11, in a build folder of its own, with the memory script given to the flow by hand. The
overflow fell to 125,948 (from 234,699), global routing left -363 ps of setup slack on ``clk``
(from -763 ps in T09), and after placement ``clk`` read -151.9 ps against -200.5 ps in T11. The
remaining overflow lies at the middle of the strip, and none of it is above 1.5 times capacity
(``ete_engine_strip100_trial3.png``). The flow now places the memories so.

Not done yet: detailed routing, which decides whether the remaining overflow closes.
