Revision B
==========

Revision B adds a promotion margin to the slice. A cold row is promoted only when its sketch
estimate is above the victim's count plus ``MARGIN``, a 4-bit field of ``SLICE_CFG[7:4]`` that
resets to 2 (specification, section "Revision B"). Revision A's RTL stays as it is, so that the
build still makes revision A's database. Revision B lives as patches in ``eco/``, which make
applies to a copy under ``build/revb``, and the routed slice is changed by an ECO script on
revision A's routed database.

This note is the plan of the change: the RTL, the reference model and testbench, the protocol
models, and what the change costs in cells, placement, clocking, scan and timing. The findings of
its review, and what was done about each, are in the design review (section "Revision B").

RTL
---

Three slice modules change (``eco/rtl.patch``). The top and the slice's ports do not, because the
field's bits already reach the slice in the packet's write data on ``lk_id``.

===============  ==================================================================================
module           change
===============  ==================================================================================
``ete_config``   new register ``margin`` (4 bits), reset to 2 by ``rst_n``, written with the other
                 fields of ``SLICE_CFG``, read back in bits 7:4, and a new output ``margin``
``ete_slice``    wires ``margin`` from ``u_config`` to ``u_tracker``
``ete_tracker``  new input ``margin``, a margin per wait-table slot (``wait_margin``), a stage-D copy
                 of the deciding slot's margin (``d_margin``), and the new promotion compare
===============  ==================================================================================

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
  65,550. The estimate saturates at 65,535, so at margin m a victim whose count is 65,535 - m or
  more is never displaced until ageing halves it (65,520 and above at margin 15).
- ``MARGIN`` = 0 gives revision A's rule exactly.
- An invalid victim way is taken without the compare, as in revision A. Such a way holds no row,
  so there is no victim count, and the margin exists to stop two rows trading one way. A trial of
  the patch that counted an invalid way as count zero failed two cases of the ``review`` run and
  one of the ``promotion`` run, each of which expects the first lookup of a row into a set with a
  free way to promote it. The specification's sentence on revision B does not name this case, and
  this note is where it is decided.

``d_margin`` is loaded at stage C from the slot that the resolve carries (``wait_margin[c_slot]``),
so the adder starts from registers (``d_victim_count`` and ``d_margin``) and only the estimate's
slot select (``d_slot``) stays in front of the compare, as it is today. Selecting the margin by
``d_slot`` instead would put a 4:1 select and the adder in series on the path that sets the
compare's slack. The long wire from the wait table runs in front of ``d_margin``, whose flops
stand beside the adder.

The adder's form is left to synthesis. It built a ripple of full adders over the low bits with the
carry into the increment of ``count[15:4]``, and met the compare with 94.1 ps in the synthesized
netlist (see "Timing"). The ECO copies that form. Should the routed slack fall short, the prefix
form (the AND of ``count[15:4]`` taken from the register beside the 4-bit carry) costs about 15
cells more.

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

A write sets every field of ``SLICE_CFG``, ``MARGIN`` included, so software written for revision A
that writes 0x0012_0003 sets the margin to 0. Software that changes one field reads the register,
changes the field and writes it back.

Reset and read-back
~~~~~~~~~~~~~~~~~~~

``margin`` is set to 2 by the slice's core reset, like ``PROMOTE_EN`` and ``AGE_SHIFT``, so
``SLICE_CFG`` reads 0x0012_0023 after reset. A write takes every 4-bit value as it is (no clamping,
unlike ``AGE_SHIFT``). Its response returns the register after the write, with ``AGE_SHIFT`` held
within 4 to 24 and reserved bits as zero, as the interface gives for every register.
``wait_margin`` and ``d_margin`` have no reset, like ``wait_promote`` and the other stage
registers: a slot's margin is written before the slot is used, and ``d_margin`` is read only under
``d_valid``.

Reference model and testbench
-----------------------------

The reference model's slot map (``eco/model.patch``) gets the rule as a function of its own,
``promotes(slice, set, estimate, margin)``: true when the set's victim way is invalid, else when
the estimate is above the victim's count plus the margin in 17 bits. The testbench already takes
``+revision=b`` (verification plan), which sets the reset value and the writable bits of
``SLICE_CFG`` and adds the margin to the promotion threshold of its directed cases. All eleven
runs are run on revision B with ``+revision=b``.

The new directed cases go into a new file (``eco/tb/ete_margin_tests_pkg.sv``), so that the
revision A testbench, which is being extended at the same time, changes only where the run is
selected (``eco/tb.patch``). They run at the end of revision B's directed run, after a reset of
both clocks, because the sign-off command's bench takes twelve runs at most and revision A has
twelve. ``make revb-sim-margin`` runs them alone (``+test=margin +seed=10 +revision=b``). Each case
states the outcome that the specification's rule gives for its numbers (promoted or cold), fails
when the reference model's ``promotes`` disagrees with it, and then checks the response kind. The
scoreboard checks every register response against its own copy of ``SLICE_CFG``.

=======================  =========================================================================
case                     checked
=======================  =========================================================================
reset value              ``SLICE_CFG`` of all four slices reads 0x0012_0023 after the power-up
                         reset, and again after a core reset in mid-traffic with margin 9 written
write and read-back      a write of each margin 0 to 15, with ``PROMOTE_EN`` cleared in the same
                         packet, returns it and a read returns it; a write of all ones reads
                         0x0018_00F3
margin 2 (reset value)   in a full set a new row stays cold up to the victim's count + 2 and is
                         promoted at + 3
margins 0, 15 and 7      the same, one slice each: cold at count + margin, promoted one above
free way                 at margin 15 the first lookup of a row in a set with an invalid way
                         promotes it
write in flight          a lookup, a packet that changes the margin, and a lookup behind it, to one
                         slice: the first decides with the old margin and the second with the new
                         one, for 2 to 0, 0 to 15 and 15 to 1
=======================  =========================================================================

While the cases run, the slices hold different margins at once (0, 15 and 7), and each decides by
its own. The packet of the write-in-flight case reaches stage 4 two cycles after the lookup, and
the lookup's decision comes at least four cycles after its stage 4, so the write lands while the
decision is in flight.

Each case was seen to fail on a copy of the patched RTL with one fault put in by hand, running the
margin run on the faulty copy:

===================================================  ===========================================
fault                                                first failure in the margin run
===================================================  ===========================================
the live ``margin`` used at stage D                  write in flight, 2 to 0
``>=`` for ``>``                                     margin 2, estimate equal to count + margin
margin left out of the sum                           margin 2, a lookup on its way up
reset value 0                                        reset value (first register response)
an invalid way counted as count 0                    the set filling of margin 15
read-back of bits 7:4 held at zero                   reset value
a write that keeps the old margin                    write and read-back
``wait_margin`` written into the next slot           write in flight, 2 to 0
the sum in 16 bits, wrapping                         none: the run passes
===================================================  ===========================================

A wrapping sum shows only at a victim count of 65,521 or more with margin 15. The testbench has no
case there: four ways at such counts take some 65,000 lookups of rows that share sketch counters,
as the saturation run builds for one set at margin 0, and the margin run would then pass the 40 s
that the bench may take with the other runs. The 17-bit width rests on the RTL as written and on
the ECO's equivalence proof. Two more behaviours have no case: a decision taken again after an
allocation in its set, and the first promotion after a core reset, which needs a full set and so
comes long after the first cycle. Revision A's own check that bits 7:4 read zero and ignore writes
goes into the revision A testbench separately.

Revision B's sign-off configurations ``signoff/ete_slice_revb.toml`` and
``signoff/ete_engine_revb.toml`` include the same limits files as revision A and point at
design descriptions of the patched copy, whose runs carry ``+revision=b``. The bench may hold at
most twelve runs, so revision B has the eleven runs and ``margin``. Their ``[files]`` and
``[frozen]`` tables, and the engine's supply bumps, belong to the layout ECO and are left as
marked places. The slice's configuration holds the ECO's limits as goals on the ``[frozen]``
figures (``cells_added`` plus ``cells_resized`` at most 150, ``cells_moved`` at most 400).

==========================  ====================================================================
target                      does
==========================  ====================================================================
``make revb-sim``           every run on the patched copy in Verilator
``make revb-sim-<name>``    the same in the four-state simulator named in ``tools/``
``make revb-designs``       the design descriptions that the sign-off configurations read
``make revb-cells``         synthesis of both revisions and the cells and flops of each
``make revb-margin-path``   the compare's paths in a routed revision A slice
``make revb-compare-site``  the kept region, its cells, clock leaves and scan chains
==========================  ====================================================================

CI runs none of these.

Sign-off of revision B's function was run on the patched copy (``make revb-designs``, then
``signoff run signoff/NAME_revb.toml --only lock,design,bench,mutants,coverage``, at commit
b2110cc's patches):

=========================  =============================  =============================
check                      ``ete_slice-revb``             ``ete_engine-revb``
=========================  =============================  =============================
lock                       not applicable in the clone    not applicable in the clone
design                     pass, 14 of 14                 pass, 14 of 14
bench                      pass, 15 of 15 (147 s)         pass, 16 of 16 (35 s)
coverage, lines            99.84% (1,261 of 1,263)        99.90% (2,083 of 2,085)
coverage, branches         99.81% (517 of 518)            98.79% (815 of 825)
mutants, all               27 of 30 caught                not finished
mutants, control           14 of 20 caught                not finished
=========================  =============================  =============================

The lock check compares the limits files with the locked set beside the project, which this
working copy did not have. A copy of the project with the locked set beside it passed the lock
check of both configurations. The slice's mutant draw took 13 min 38 s with two threads, and no
survivor lies in the margin logic.

Protocol models
---------------

Neither Murphi model changes. Both take the promotion compare as a free choice of the lookup that
enters (``lk_promote`` in the pipeline model, the choice at the decision in the tracker model), so
every outcome that a margin can give is already explored, and the margin adds no state, message or
ordering to the protocol. The pipeline model fixes the choice when the lookup enters, which is
what ``wait_margin`` does in the RTL. Configuration writes are left out of both models, as the
protocol models note says, and the write-in-flight case above stands for them. The models were not
run again for revision B.

Cost
----

A synthesis of the patched slice alone (``make revb-cells``, the flow's synthesis of both copies)
gives:

=============  ==========  ==========  =======
figure         revision A  revision B  added
=============  ==========  ==========  =======
cells          62,059      62,335      276
flops          15,628      15,652      24
=============  ==========  ==========  =======

The 24 flops are those of the plan: 4 in ``ete_config``, 16 in ``wait_margin`` and 4 in
``d_margin``. The cell figure is not what the ECO adds. The synthesis restructures the whole
slice, and more than 2,000 cells change type between the two netlists (``AO32x1_ASAP7_75t_R``
alone goes from 10,937 to 11,640). The configuration unit synthesized alone gives 340 against 318
cells, 22 added with its 4 flops, and the tracker alone 19,593 against 19,220, where the same
restructuring hides the change. The ECO's own count is taken on the routed slice by the
``[frozen]`` figures.

The logic that the ECO adds, counted from the RTL and from the synthesized adder:

==============================  =====  =====  =============================================
item                            flops  cells  note
==============================  =====  =====  =============================================
``margin`` in ``ete_config``    4      8      write enable and reset value
read-back of bits 7:4           0      8      ``response_value[7:4]`` exist in revision A,
                                              held at zero; only their D logic changes
``wait_margin``                 16     16     one select per flop, on the existing slot
                                              write enable of ``wait_promote``
``d_margin`` and its select     4      12     4:1 by ``c_slot``
adder, 16 + 4 bits to 17        0      36     full adders and the increment of
                                              ``count[15:4]``, as synthesized
compare, 17th bit               0      3      the existing 16-bit compare is rewired to
                                              ``d_threshold[15:0]``
wire buffers                    0      8      ``margin`` from ``u_config`` to the wait table
**total**                       24     91     **115 cells added**
==============================  =====  =====  =============================================

The ECO limit is 150 cells added or resized, which leaves about 35 for sizing on the compare
path, for hold buffers on functional and scan paths, and for the prefix form of the adder if it
is needed. A new 17-bit compare in place of the rewired one would add about 30 cells, which does
not fit beside all of these, so the ECO rewires the existing compare.

Placement
---------

The region kept for the compare is a soft placement blockage under the middle half of the sketch
row (``flow/ete_slice/macros.tcl``, floorplan note, "Memories"). In the routed revision A slice it
spans x = 38.72 to 113.99 um and y = 228.42 to 238.56 um (763 um2) and holds 74 logic cells, 98
tap cells and fill, 1.5% of its area in cells other than fill (``make revb-compare-site`` on the
routed slice of the CI build of commit 6d6b80d). The ``wait_margin`` and ``d_margin`` flops, the
select and the adder, about 15 um2, go into the region in place of fill, and none of them needs a
logic cell to move. The rest of the new logic lies outside it, in rows near 60% utilization:
``margin`` and its read-back beside ``u_config``, the buffers along its route, and the 17th-bit
gate at the existing compare, 50 um south of the region. Those cells may push neighbours aside in
legalization, which the limit of 400 moved cells bounds and the ``[frozen]`` figure
``cells_moved`` measures.

Where the sources of the new logic stand in the routed revision A slice:

==================================  =====================  ==========================================
register                            x, y (um)              new logic placed
==================================  =====================  ==========================================
``wait_estimate`` (wait table)      61 to 98, 236 to 245   ``wait_margin`` in the region, under them
``d_victim_count``                  99 to 107, 217 to 223  the adder and ``d_margin`` in the east of
                                                           the region, the select in front of them
``d_slot``, ``c_slot``              33 to 40, 210 to 229   none (``c_slot`` drives the select)
``e_beats``                         49.4, 178.5            the 17th-bit gate at the existing compare
``u_config`` fields                 28 to 29, 137          ``margin`` beside ``promote_enable``
==================================  =====================  ==========================================

``margin`` stays beside the other configuration registers, because its read-back goes to
``response_value[7:4]`` there. Its four bits run about 150 um to the wait table, a path that holds
for a whole cycle.

Clocks and scan
~~~~~~~~~~~~~~~

The clock tree is frozen. The 421 leaf buffers of the routed slice drive 1 to 64 sinks (median
44). Each new flop joins the nearest leaf that has 56 sinks or fewer, so no leaf goes past the
present maximum of 64. The ECO script picks leaves and chains by query with this rule, and the
names below are those of the current layout:

- ``wait_margin`` and ``d_margin`` on the leaves in and beside the region (``clkbuf_leaf_212_clk``
  with 51 sinks, ``clkbuf_leaf_217_clk`` with 48, ``clkbuf_leaf_216_clk`` with 48 and
  ``clkbuf_leaf_171_clk`` with 52), at most 6 flops each,
- ``margin`` on ``clkbuf_leaf_15_clk``, the leaf of ``promote_enable``, with 51 sinks.

The slice has 48 chains of 325 or 326 flops, against the limit of 350. Chains 8 to 32 pass within
5 um of the region. Each new flop is linked into its chain directly after the nearest scan flop on
its own clock leaf, so that no new scan link crosses leaves, and no chain takes more than 4 new
flops, so every chain stays at 330 or fewer. The new flops are scan flops (``SDFHx1``) like their
neighbours, and their scan enable comes from the same buffer as their neighbour's. The slice's
chains run to the engine's scan ports, so no chain of the top changes. The scan flush of the
routed revision B slice checks every chain, and its shift-mode hold at FF, new links included, is
part of its sign-off.

Timing
------

Setup and hold of the compare in the routed revision A slice, at SS with its extracted parasitics,
propagated clocks and the constraints' 5% derates, and hold also at FF (``make revb-margin-path``
on the routed slice of the CI build of commit 6d6b80d):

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

The specification kept about 150 ps for the adder. The routed slice has 109 ps on the worst path,
which does not pass the adder, and 207 ps on the count side, which does.

The synthesized netlists of both revisions, timed at SS with the same constraints but with no
wires and an ideal clock (``make revb-synth-path``), give the paths into ``e_beats`` and into the new
flops:

==================================  ==========  ==========
path, slack (ps)                    revision A  revision B
==================================  ==========  ==========
``d_slot`` to ``e_beats``           108.1       146.0
``d_victim_count`` to ``e_beats``   254.2       102.8
``d_margin`` to ``e_beats``                     94.1
``wait_margin`` to ``d_margin``                 465.5
``margin`` to ``response_value``                447.0
==================================  ==========  ==========

Revision A's worst path reads 108.1 ps synthesized and 109.0 ps routed, so wires and the built
clock roughly cancel there. The adder's path is the new worst at 94.1 ps. In the routed slice it
gains the wire from the region to ``e_beats``, about 55 um, which at the slice's wire delays costs
some 30 to 50 ps, so we expect about 45 to 65 ps. The ``wait_margin`` and ``margin`` paths keep
more than 300 ps after a 150 um buffered wire. The hold paths into the new flops pass a select at
least, and the new logic in front of ``e_beats`` only lengthens its fastest paths.

If the ECO's routed timing shows less than 20 ps on the adder's path, the prefix form of the adder
and larger gates take it from the remaining cell budget. The new cells keep to the thresholds that
synthesis chose for them, which the SLVT limit of 35% measures at sign-off. The slice's sign-off on
revision B measures every path again, in both modes and at both corners.

Checks
------

- The patched RTL synthesizes and passes all runs before ``eco/rtl.patch`` is published for the
  layout ECO.
- A synthesis of the patched slice alone gives the cells and flops added against revision A
  (above).
- The routed revision B slice is proved equivalent to the patched RTL, and both levels are signed
  off again with the same limits. The layout ECO holds those runs.
- The revision B views for hand-off come from the routed revision B slice and top by the same rules
  as revision A's.
