Revision B
==========

Revision B adds a promotion margin to the slice. A cold row is promoted only when its sketch
estimate is above the victim's count plus ``MARGIN``, a 4-bit field of ``SLICE_CFG[7:4]`` that
resets to 2 (specification, section "Revision B"). Revision A's RTL stays as it is, so that the
build still makes revision A's database. Revision B lives as patches in ``eco/``, which make
applies to a copy under ``build/revb``, and the routed slice is changed by an ECO script on
revision A's routed database.

This note is the plan of the change: the RTL, the reference model and testbench, the protocol
models, and what the change costs in cells, placement, clocking, scan and timing.

RTL
---

Three slice modules change. The top and the slice's ports do not, because the field's bits
already reach the slice in the packet's write data on ``lk_id``.

==============  ==================================================================================
module          change
==============  ==================================================================================
``ete_config``  new register ``margin`` (4 bits), reset to 2 by ``rst_n``, written with the other
                fields of ``SLICE_CFG``, read back in bits 7:4, and a new output ``margin``
``ete_slice``   wires ``margin`` from ``u_config`` to ``u_tracker``
``ete_tracker`` new input ``margin``, a margin per wait-table slot (``wait_margin``), a stage-D copy
                of the deciding slot's margin (``d_margin``), and the new promotion compare
==============  ==================================================================================

Promotion compare
~~~~~~~~~~~~~~~~~

The compare is the stage-D work of the resolve pipeline (slice microarchitecture, "Resolve
pipeline"), registered into ``e_beats``. In revision A it reads

.. code-block:: systemverilog

   e_beats <= !d_victim_valid || wait_estimate[d_slot] > d_victim_count;

and in revision B

.. code-block:: systemverilog

   d_threshold = {1'b0, d_victim_count} + {13'd0, d_margin};
   e_beats <= !d_victim_valid || {1'b0, wait_estimate[d_slot]} > d_threshold;

- The sum is 17 bits wide, so it never wraps: a victim at 65,535 with ``MARGIN`` = 15 gives
  65,550. The estimate saturates at 65,535, so a victim whose count has saturated is never
  displaced, as in revision A.
- ``MARGIN`` = 0 gives revision A's rule exactly.
- An invalid victim way is taken without the compare, as in revision A. Such a way holds no row,
  so there is no victim count, and the margin exists to stop two rows trading one way. The
  reference model's ``victim_count`` reads zero for an invalid way, but the rule checks validity
  first. A trial of the patch that counted an invalid way as count zero failed two cases of the
  ``review`` run and one of the ``promotion`` run, each of which expects the first lookup of a row
  into a set with a free way to promote it. The specification's sentence on revision B does not
  name this case, and this note is where it is decided.

``d_margin`` is loaded at stage C from the slot that the resolve carries (``wait_margin[c_slot]``),
so the adder starts from registers (``d_victim_count`` and ``d_margin``) and only the estimate's
slot select (``d_slot``) stays in front of the compare, as it is today. Selecting the margin by
``d_slot`` instead would put a 4:1 select and the 17-bit adder in series on the path that sets
the compare's slack (see "Timing").

Margin writes and decisions in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup takes ``MARGIN`` when it enters the wait table at stage 4, in the same cycle and the same
way as it takes ``PROMOTE_EN`` (``wait_promote``). A configuration packet acts at stage 4 too, so
every lookup before the packet has its margin from the old value and every lookup after it from
the new one, which is the order that the interface gives to packets and lookups (interface,
"Configuration packets").

A margin write that lands while a lookup's promotion decision is in flight therefore never changes
that decision. This holds while the lookup waits for a resolve, while it is in stages A to E, and
when its decision is taken again after an allocation or an entry's state change, because all of
these read the slot's own margin. A slot's margin is written only when the slot is allocated and
stays until the slot is freed, so the copy read at stage C is the value taken at stage 4. A
lookup that is read again as a replay never promotes, so its margin is not used.

Reset and read-back
~~~~~~~~~~~~~~~~~~~

``margin`` is cleared to 2 by the slice's core reset, like ``PROMOTE_EN`` and ``AGE_SHIFT``, so
``SLICE_CFG`` reads 0x0012_0023 after reset. A write takes every 4-bit value as it is (no
clamping, unlike ``AGE_SHIFT``) and its response returns the value written. ``wait_margin`` and
``d_margin`` have no reset, like ``wait_promote`` and the other stage registers: a slot's margin
is written before the slot is used, and ``d_margin`` is read only under ``d_valid``.

Reference model and testbench
-----------------------------

The reference model (``model/ete_model_pkg.sv``) gets the rule as a function of its own:

.. code-block:: systemverilog

   function automatic bit promotes(input bit victim_valid, input logic [15:0] victim_count,
                                   input logic [15:0] estimate, input logic [3:0] margin);
     return !victim_valid || {1'b0, estimate} > {1'b0, victim_count} + {13'd0, margin};
   endfunction

together with revision B's reset value and writable mask of ``SLICE_CFG``. The testbench already
takes ``+revision=b`` (verification plan), which sets the reset value and the writable bits of
``SLICE_CFG`` and adds the margin to the promotion threshold of its directed cases. All eleven
runs are run on revision B with ``+revision=b``. A trial of the patch above passed all eleven.

The new directed cases go into a run of their own (``+test=margin +revision=b``), in a new file, so
that the revision A testbench, which is being extended at the same time, changes only where the
run is selected. Each case takes its expected outcome from ``promotes`` with the slot map and
sketch of the reference model:

================================  ================================================================
case                              checked
================================  ================================================================
reset value                       ``SLICE_CFG`` of all four slices reads 0x0012_0023 after the
                                  power-up reset, and again after a core reset in mid-traffic
write and read-back               a write of each value 0 to 15 returns it, a read returns it,
                                  and the other fields keep their values
margin at reset (2)               in a full set, a new row stays cold at victim count + 1 and + 2,
                                  and is promoted at + 3
margin 0                          promoted at victim count + 1 (revision A's rule)
margin 15                         cold up to victim count + 15, promoted at + 16
equal and above                   estimate = count + margin is not promoted, count + margin + 1 is
free way                          a row in a set with an invalid way is promoted by its first
                                  lookup whatever the margin
saturated victim                  a victim near 65,535 is not displaced at margin 15
write in flight                   a lookup whose estimate is count + 2 enters the wait table at
                                  margin 2, then a packet writes margin 0 before its resolve, and
                                  the lookup stays cold; the same with 0 then 15 promotes; a lookup
                                  just after the packet uses the new value
================================  ================================================================

The write-in-flight case holds the lookup's resolve back by keeping the slot map busy (a burst of
lookups to other sets of the slice) so that the packet lands at stage 4 while the lookup waits,
and it fails on an RTL that reads the live register at stage D. Each new case is seen to fail once
on a copy of the patched RTL with one fault put in by hand: the live margin, the compare as
``>=``, the margin ignored, and a reset value of 0.

Revision B's sign-off configurations ``signoff/ete_slice_revb.toml`` and
``signoff/ete_engine_revb.toml`` include the same limits files as revision A and point at
design descriptions of the patched copy, whose runs carry ``+revision=b``. The bench may hold at
most twelve runs, so revision B has the eleven runs and ``margin``. Their ``[files]`` and
``[frozen]`` tables belong to the layout ECO and are left as marked places. ``make revb-sim`` runs
every run on the patched copy.

Protocol models
---------------

Neither Murphi model changes. Both take the promotion compare as a free choice of the lookup that
enters (``lk_promote`` in the pipeline model, the choice at the decision in the tracker model), so
every outcome that a margin can give is already explored, and the margin adds no state, message or
ordering to the protocol. The pipeline model fixes the choice when the lookup enters, which is
what ``wait_margin`` does in the RTL. Configuration writes are left out of both models, as the
protocol models note says, and the write-in-flight case above stands for them. The models are not
run again for revision B.

Cost
----

Flops and cells estimated from the logic, before synthesis:

==============================  =====  =====  =============================================
item                            flops  cells  note
==============================  =====  =====  =============================================
``margin`` in ``ete_config``    4      8      write enable and reset value
read-back of bits 7:4           0      8      ``response_value[7:4]`` exist in revision A,
                                              held at zero; only their D logic changes
``wait_margin``                 16     16     one select per flop, on the existing slot
                                              write enable of ``wait_promote``
``d_margin`` and its select     4      12     4:1 by ``c_slot``
adder, 16 + 4 bits to 17        0      36     4-bit add and a 12-bit increment
compare, 17th bit               0      3      the existing 16-bit compare is rewired to
                                              ``d_threshold[15:0]``
wire buffers                    0      8      ``margin`` from ``u_config`` to the wait table
**total**                       24     91     **115 cells added**
==============================  =====  =====  =============================================

The ECO limit is 150 cells added or resized, so about 35 remain for sizing on the compare path and
for hold buffers. If the existing compare cannot be rewired in place and a new 17-bit compare is
built in the kept region instead, it costs about 30 more cells, which still fits. The figures from
a synthesis of the patched slice against revision A are given below when they are measured.

Placement
---------

The region kept for the compare is a soft placement blockage under the middle half of the sketch
row (``flow/ete_slice/macros.tcl``, floorplan note, "Memories"). In the routed revision A slice it
spans x = 38.72 to 113.99 um and y = 228.42 to 238.56 um (763 um2) and holds 74 logic cells, 98
tap cells and fill, 1.5% of its area in cells other than fill (``eco/compare_site.tcl`` on the
routed slice of commit 6d6b80d's build). The new cells need about 20 um2, so they go into the
region by taking the place of fill, and no logic cell has to move. The 400-cell move limit is left
for the ECO's legalization.

Where the sources of the new logic stand in the routed revision A slice:

==================================  =====================  ==========================================
register                            x, y (um)              new logic placed
==================================  =====================  ==========================================
``wait_estimate`` (wait table)      61 to 98, 236 to 245   ``wait_margin`` in the region, under them
``d_victim_count``                  99 to 107, 217 to 223  the adder in the east of the region
``d_slot``, ``c_slot``              33 to 40, 210 to 229   the ``d_margin`` select, west of the adder
``e_beats``                         49.4, 178.5            the 17th-bit gate at the existing compare
``u_config`` fields                 28 to 29, 137          ``margin`` beside ``promote_enable``
==================================  =====================  ==========================================

``margin`` stays beside the other configuration registers, because its read-back goes to
``response_value[7:4]`` there. Its four bits run about 150 um to the wait table, a path that
holds for a whole cycle.

Clocks and scan
~~~~~~~~~~~~~~~

The clock tree is frozen. The 421 leaf buffers of the routed slice drive 1 to 64 sinks (median
44). Each new flop joins the nearest leaf that has 56 sinks or fewer, so no leaf goes past the
present maximum of 64:

- ``wait_margin`` and ``d_margin`` on the leaves in and beside the region (``clkbuf_leaf_212_clk``
  with 51 sinks, ``clkbuf_leaf_217_clk`` with 48, ``clkbuf_leaf_216_clk`` with 48 and
  ``clkbuf_leaf_171_clk`` with 52), at most 6 flops each,
- ``margin`` on ``clkbuf_leaf_15_clk``, the leaf of ``promote_enable``.

The slice has 48 chains of 325 or 326 flops, against the limit of 350. Chains 8 to 32 pass within
5 um of the region. Each new flop is linked into the chain of its nearest scan flop, directly after
it, and no chain takes more than 4 new flops, so every chain stays at 330 or fewer. The new flops
are scan flops (``SDFHx1``) like their neighbours, and their scan enable comes from the same
buffer as their neighbour's. The scan flush of the routed revision B slice checks every chain.

Timing
------

Setup and hold of the compare in the routed revision A slice, at SS with its extracted parasitics
and propagated clocks, and hold also at FF (``eco/margin_path.tcl``):

==================================  ===========  ====================================
path into ``e_beats``               slack (ps)   note
==================================  ===========  ====================================
from ``d_slot`` (estimate select)   109.0        worst, through a 16-load select line
from ``wait_estimate``              150.7
from ``d_victim_count``             207.2
from ``d_victim_valid``             387.2
hold at SS                          144.9
hold at FF                          64.0
==================================  ===========  ====================================

The specification kept about 150 ps for the adder; the routed slice has 109 ps on the worst path,
but that path does not pass the adder. In revision B:

- The adder lies on the count side only, which has 207 ps. A 4-bit add and a 12-bit increment
  take about 100 to 120 ps at SS, which leaves about 85 to 105 ps there.
- The estimate side keeps its select and gains one compare bit, about 10 ps, so about 95 ps.
- ``c_slot`` to ``d_margin`` is one 4:1 select between registers a few microns apart, and
  ``margin`` to ``wait_margin`` a buffered wire of 150 um and a select. Both have more than 300 ps.
- The hold paths into the new flops pass a select at least, from flops on the same or nearby
  leaves, and the new logic in front of ``e_beats`` only lengthens its fastest paths.

If the ECO's routed timing shows less than 20 ps on the count side, the adder is sized up from the
remaining cell budget. The slice's sign-off on revision B measures every path again.

Checks
------

- The patched RTL synthesizes and passes all runs before ``eco/rtl.patch`` is published for the
  layout ECO.
- A synthesis of the patched slice alone gives the cells and flops added against revision A.
- The routed revision B slice is proved equivalent to the patched RTL, and both levels are signed
  off again with the same limits. The layout ECO holds those runs.
