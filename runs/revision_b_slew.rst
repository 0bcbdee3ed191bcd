Revision B read-back slew (R02 to R07)
======================================

The slice of run R01 failed the sign-off command's electrical check on the slew of 11 pins at
SS (worst 345 ps against 320, run record "Revision B layout ECO (R01)"). The nets run from the
installs count's scan flops (``u_config.installs[4]`` to ``[7]``, ``SDFHx1``, at y = 50 um)
to the read-back cells of ``SLICE_CFG[7:4]`` (``revb_cell_0`` to ``revb_cell_6``, ``OA332``).
The ECO placed those cells at the mean of their other neighbours, about 97 um north, where the
read mux's select terms (y = 137 um), ``s3_id`` (y = 167 um) and the margin flops (y = 162 um)
stand. On the flow's extraction R01's worst was 364.6 ps at ``revb_cell_2/C2``.

Each run below is ``make revb-eco`` on revision A's routed slice of REC1 (the layout of T46), in
a scratch clone of commit bc69145 with one change to the ECO script, judged by ``make
revb-counts`` and by ``report_check_types -max_slew`` at SS on the flow's final extraction.

=====  ====================================================  =====  =======  =====  =========  ===============
run    change from R01                                       added  resized  moved  compare    pins over slew
                                                                                    setup ps   (worst ps)
=====  ====================================================  =====  =======  =====  =========  ===============
R01    none                                                  138    12       2      +4.5       16 (364.6)
R02    new cells at the middle of their neighbours'          138    10       1      -25.4      63 (381.6)
       bounding box instead of their mean
R03    slew repair (``repair_design``) ahead of the          142    111      10     +8.6       0
       stepped timing repair
R04    installs flops moved to the middle of their loads     143    307      56     +8.8       14 (325.0)
R05    revision A's cells held in the stepped repair,        141    0        0      -16.3      1 (325.7)
       slew repair after it
R06    R05 with a slew margin of 5%, then one repair at      142    9        0      +6.2       0
       680 ps with revision A's cells free, margin 3 ps
R07    R06 with a last margin of 2 ps                        142    6        0      +3.3       0
=====  ====================================================  =====  =======  =====  =========  ===============

What the runs show:

- The slew is mostly the driver's. With the flops moved halfway (R04) the far pins still read
  325 ps, and the repair that followed changed 450 cells. A stronger driver is needed on each
  of the four nets, a buffer (added) or a larger scan flop (resized), so the cure costs 3 or 4
  cells.
- The slew repair puts exactly those buffers in (``load_slew34314`` to ``load_slew34317``, one
  on each of ``installs[4]`` to ``[7]`` at a 5% margin). What follows depends on the timing
  repair. With revision A's cells free at every step of the stepped periods it resized 111 of
  them (R03). R05 holds them with ``set_dont_touch`` while the new cells are sized, and the
  compare then misses by 16.3 ps.
- R06 and R07 add one repair at the clock's own period in which revision A's cells may be
  resized. Its count depends on the margin it keeps: 9 at 3 ps (151 in all), 6 at 2 ps (148),
  97 resized and 18 buffers at 1 ps (257), 9 at 4 ps and 25 at 5 ps. The last repair is a
  search whose outcome jumps between nearby settings, so R07's margin of 2 ps was found by
  trying these five values, not derived.

R07 is the ECO of commit 09328b8, whose script gave the same ``6_final.odb`` byte for byte as
the trial that found it (``9f6735f9``). ``make revb-counts``, ``make revb-drc``, ``make
ete_slice_revb-equiv`` and ``make revb-scan-flush`` on it::

    cells added 142, resized 6: 148 against at most 150
    cells moved 0 against at most 400
    cells removed 32
    fillers and taps: 193 removed, 269 added, 0 moved
    reset value of u_config.margin: 2 (specification: 2)
    slack setup compare: +3.3 ps, worst of 1 pins (u_tracker.d_victim_count[1]$_DFF_P_/QN to u_tracker.e_beats$_DFF_P_/D)
    slack hold compare: +58.7 ps, worst of 1 pins (u_tracker.d_victim_valid$_DFF_P_/QN to u_tracker.e_beats$_DFF_P_/D)
    PASS ECO counts
    PASS ete_slice_revb router: no violations in 5_route_drc.rpt
    ete_slice_revb: EQUIVALENT (exit 0) ... 14 s, 1.4 GB
    SUMMARY chains 48 shortest 325 longest 330 scan flops 15652 on chains 15652 failing 0

=======================================  ======================  ======================
figure                                   R01                     R07
=======================================  ======================  ======================
cells added or resized                   150 (limit 150)         148 (limit 150)
cells moved                              2 (limit 400)           0 (limit 400)
compare setup at SS                      +4.5 ps                 +3.3 ps
compare hold at FF                       +59.3 ps                +58.7 ps
read-back setup at SS                    +32.7 ps                +37.3 ps
worst hold of the new flops at FF        +45.8 ps                +45.9 ps
pins over the slew limit at SS           16 (flow extraction)    0
slice WNS, flow report (WC, setup)       +3.3 ps                 +3.3 ps
slice worst hold, flow report (BC)       +8.5 ps                 +8.5 ps
=======================================  ======================  ======================

The pending row for revision B's slew is taken out. The sign-off command's own electrical check on
R07 is the test of it, and its run is recorded with the sign-off runs.
