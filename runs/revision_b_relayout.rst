Revision B on the new slice layout (R08 to R11)
===============================================

Revision A's slice was laid out again after the lanes' forwarding and the ageing start changed
its RTL, and revision B's ECO was run on that routed slice. Each run below is ``make revb-eco``
and ``make revb-counts`` at 4 threads on the same copy of the routed slice (its ``6_final.odb``
unchanged throughout), with the patch of the changed cones from the same synthesis of the
patched RTL. Figures are from the counts on the flow's final extraction unless marked.

Cause
-----

R08 is the ECO script of commit 29f9c78 as it stood. It gave::

    [INFO FLW-0216] Repair at 880 ps: worst slack -546.9 ps.
    cells added 148, resized 4: 152 against at most 150
    slack setup compare: -109.9 ps, worst of 1 pins (u_tracker.d_margin[1]$_DFF_P_/QN to u_tracker.e_beats$_DFF_P_/D)
    slack setup margin: -128.9 ps, worst of 4 pins (s3_cfg$_DFF_P_/QN to u_config.margin[3]$_DFFE_PP_/D)
    slack setup read_back: -91.2 ps, worst of 32 pins (s3_cfg$_DFF_P_/QN to u_config.response_value[6]$_DFFE_PP_/D)
    FAIL ECO counts: added or resized, setup compare, setup margin, setup read_back

We timed the patched layout just before the first repair, on the ECO's own extraction at 680 ps.
The -546.9 ps at 880 ps is ``response_value[7]`` at -746.9 ps:

====================================  ======  =======  =======  =========================
pin                                   cap fF  slew ps  delay ps place (um)
====================================  ======  =======  =======  =========================
``u_config.installs[7]`` QN           2.6     52.4     106.2    (20.5, 25.5)
``_071316_`` (INVxp33) Y              29.7    1353.4   599.0    (21.2, 25.5)
``revb_cell_11`` (AO332x1) Y          8.0     156.6    356.6    (29.1, 153.0)
``revb_cell_12`` (AO32x1) Y           17.2    277.4    169.6    (27.8, 107.3)
``response_value[7]`` D                                         (22.2, 23.9)
====================================  ======  =======  =======  =========================

Two things put it there:

- Each new cell was placed at the mean of every pin on its nets. The three select nets of
  ``revb_cell_11`` have 5 to 7 loads each at y = 124 to 136 um, and the write-data net
  ``_029826_`` has 20 at y = 176 to 227 um, so they outweighed the installs inverter and
  ``response_value[7]`` at y = 24 um. The patch had taken ``_024584_``, the output of that
  inverter with two loads, because a net in true polarity comes first. No repair before the
  slew repair may touch a revision A cell or buffer, so the inverter stayed.
- Among nets of the layout that carry the same function, the patch took true polarity, then
  logic before buffers, then the fewest loads, then the net's name. The margin's write qualifier
  went to ``net19617``, driven at (89.2, 258.7) um, where ``net4859`` at (36.8, 129.1) um carries
  the same function. Complements were taken as first found, which put the wait table's slot
  enables on ``net11705`` and ``net11813`` at (67 to 88, 204 to 205) um.

Three of the margin's four write cells stood at y = 153 to 178 um, pulled by the wait table's write
cells and by ``_029826_``. With the read-back cells at y = 106 to 153 um they loaded the
configuration decode that revision A's own fields use: ``_085778_`` (AND3x1) went from 4.2 to
15.9 fF and ``_092632_`` (INVx1) from 3.1 to 14.5 fF. ``_092632_/Y`` was reached at 1013.6 ps, against
708.5 ps in revision A, where ``age_shift`` meets by 134.0 ps. The slew repair then buffered 14
nets and the count went past 150.

Fix
---

- The patch reads revision A's cell list (``cells_start.txt``). Among candidates of the same
  polarity and kind it takes the one driven nearest to the register being patched, or, for a new
  register, to the mean place of the layout registers that its input reads. A complement is
  taken nearest to the net's own driver.
- Each new cell starts at the median of the ends of its nets' bounding boxes, where their
  half-perimeter is least, instead of the mean of their pins.

Before the repair the margin then met by 44.0 ps and the compare missed by 70.3 ps. The margin's
flops and write cells stand beside ``promote_enable`` and ``age_shift`` (y = 135 to 138 um), the
first read-back cells beside the select terms (y = 135 um), and the last ones beside
``response_value[7:4]`` (y = 24 to 27 um). The long nets left are the four from the installs count,
which the slew repair buffers beside the installs flops, and the output of ``revb_cell_11``, which
it also buffers. The settings in ``flow/revb.mk`` did not change.

===================================  ======  =======  =====  =======  ======  =========  =======
run                                  added   resized  moved  compare  margin  read-back  slew
                                                             setup    setup   setup      buffers
===================================  ======  =======  =====  =======  ======  =========  =======
R08 as before                        148     4        0      -109.9   -128.9  -91.2      14
  before repair                                              -146.4   -253.0  -746.9
R09 net choice by place only         138     12       1      +6.0     +50.9   +34.2      4
  before repair                                              -143.6   -204.4  -718.0
R10 median placement only            147     4        0      +11.6    +23.9   +25.8      13
  before repair                                              -53.3    -129.3  -635.2
R11 both (commit 0e44e8c)            139     0        0      +11.0    +49.9   +19.6      5
  before repair                                              -70.3    +44.0   -621.4
===================================  ======  =======  =====  =======  ======  =========  =======

Setup slacks are in ps at SS. The rows "before repair" are on the ECO's own extraction at 680 ps.
R09 met every figure but took the whole limit of 150, with 12 of revision A's cells resized. R10
counted 151.

Results
-------

``make revb-check`` and ``make revb-scan-flush`` on R11::

    cells added 139, resized 0: 139 against at most 150
    cells moved 0 against at most 400
    cells removed 25
    slack setup compare: +11.0 ps, worst of 1 pins (u_tracker.d_slot[0]$_DFF_P_/QN to u_tracker.e_beats$_DFF_P_/D)
    slack hold compare: +57.8 ps, worst of 1 pins (u_tracker.d_victim_valid$_DFF_P_/QN to u_tracker.e_beats$_DFF_P_/D)
    PASS ECO counts
    PASS ete_slice_revb router: no violations in 5_route_drc.rpt
    ete_slice_revb: EQUIVALENT (exit 0) ... 17 s, 1.5 GB
    SUMMARY chains 48 shortest 325 longest 330 scan flops 15662 on chains 15662 failing 0

=======================================  ======================  ======================
figure                                   R08                     R11
=======================================  ======================  ======================
cells added or resized                   152 (limit 150)         139 (limit 150)
cells moved                              0 (limit 400)           0 (limit 400)
compare setup at SS                      -109.9 ps               +11.0 ps
compare hold at FF                       +58.3 ps                +57.8 ps
margin setup at SS                       -128.9 ps               +49.9 ps
read-back setup at SS                    -91.2 ps                +19.6 ps
worst hold of the new flops at FF        +55.0 ps                +36.6 ps
slice WNS, flow report (WC, setup)       not read                +2.1 ps (revision A: +4.6 ps)
slice worst hold, flow report (BC)       not read                +9.6 ps (revision A: +9.6 ps)
=======================================  ======================  ======================

``report_check_types -max_slew`` at SS on the flow's final extraction, with the functional
constraints, lists no pin over the limit. The worst of the design is 274.2 ps at
``rebuffer11538/A``, a cell of revision A. On the nets of the 139 added cells the worst is
249.4 ps (``revb_cell_5/B2``). A second run of R11 in a scratch copy gave the same
``6_final.odb``, byte for byte.

The slice's WNS falls from +4.6 to +2.1 ps on a path of revision A
(``u_lanes.flight_hot[5]`` to ``u_rowout.ro_meta[3]``). Its launch leaf hangs under
``clkbuf_5_12__f_clk``, which also drives the six leaves that took 20 of the new flops. The clock
reaches the launch flop 1.1 ps later, 0.9 ps of it in ``clkbuf_5_12__f_clk``, whose input slew
rose with the load of ``clkbuf_4_3_0_clk`` (43.1 to 44.2 fF). The data path is 1.5 ps slower,
1.0 ps of it at ``_102000_``, whose net reads 0.1 fF more.

The ``[frozen]`` exceptions of ``signoff/ete_slice_revb.toml`` now name the 25 cells that R11
sweeps. The names they held were those of the old layout's sweep and resizing, and in this layout
they name other cells. R11 resizes and moves no cell of revision A.

Not done
--------

- The sign-off command was not run on R11. Its electrical check also reads the shift mode, which
  we did not time.
- The ``d_margin`` flops still stand halfway from the wait table to the adder (x = 81 to 87 um,
  y = 204 to 207 um), not beside the adder as the plan places them.
- 38 new cells were legalized up to 10.6 um from their start, because the rows beside the
  configuration unit are full.
- The stepped repair logs -421.4 to -621.4 ps. That is the installs paths, which only the slew
  repair after it can mend.
- The new choice of nets and placement was not run on the old layout of T46.
- Revision B's top was not merged again on R11.

Slice with the port margin (R12)
--------------------------------

Revision A's slice was laid out once more, with its port setup repaired 100 ps beyond the budgets
(run record "Layout of the mended slice", L03). R11's script on it gave 138 cells, none moved, and
the compare at -71.7 ps: every step of the stepped repair changed nothing, held at the read-back's
``response_value[7]`` (-286.6 ps at 680 ps), which only the slew repair after it could mend, and
the final repair resized one cell. R12 (commit b78ef01) runs the slew repair first, with revision
A's cells still held. On the same slice ``make revb-check`` gave::

    cells added 140, resized 0: 140 against at most 150
    cells moved 0 against at most 400
    cells removed 30
    slack setup compare: +6.8 ps, worst of 1 pins (u_tracker.d_slot[1]$_DFF_P_/QN to u_tracker.e_beats$_DFF_P_/D)
    slack setup read_back: +5.3 ps, worst of 32 pins
    slack hold compare: +72.9 ps, worst of 1 pins
    PASS ECO counts
    PASS ete_slice_revb router: no violations in 5_route_drc.rpt
    ete_slice_revb: EQUIVALENT (exit 0)

On the slice of L08 (repair priced lower) the same script left the compare at -55.5 ps. The
[frozen] table of revision B's configuration lists the 30 cells that R12 sweeps.
