Top timing after placement (T20a to T20i)
=========================================

Runs T20a to T20i of the top, at SS with ideal clocks after placement, 4 threads, each in its
own build folder seeded from the CI run of 406aa67 (T19). From T20c on, the builds also rebuilt
the slice, with its port buffers at the pins and with a trial of a denser supply grid that was
then in progress, so their slice views are close to, but not the same as, those of the commits.
The figures come from ``make ete_engine-timing`` (``place_timing.txt``).

Causes in T19
-------------

T19 missed by 60.8 ps on ``clk`` (TNS -2.2 ns, 109 endpoints). Four groups of paths, read from
the reports and the placed database:

- The lookup's run to slice 3. From ``u_lookup_in.g_entry[0].entry_low_q[1]`` 325 ps of
  selection (the slice hash's last XOR, the credit check, the age compare, the bus select with
  its fan-out of 61) and then 350 ps of wire through ten ``BUFx3`` to
  ``g_port[3].u_port.lk_id_q`` at slice 3's pin. The register's own run into the slice had
  229 ps left: the slice's view wants ``lk_id`` 354 ps after the edge and ``lk_valid`` 315 ps.
- ``pu_rsp_ready`` into the merge's control registers (-47 ps): 160 ps of logic after the pin
  and then 190 ps of wire to the far copies of the buffered flag.
- Slice 1's scan ports (-41 and -43 ps). The scan input's run from the engine's port at 41 um to
  the slice pin at 305 um is timed in functional mode, because the slice's views have no
  condition on ``scan_en``. The scan output's buffer at the slice pin was dont-touch, and repair
  leaves the net of such a driver alone: 64 fF and 912 ps of slew on the 260 um run to the port.
- The slice's views themselves. The placer had put the slice's output port buffers up to 170 um
  inside the slice (``output998`` of ``ro_data[244]`` at y = 170 um), so the views gave 44 fF of
  pin capacitance and an arc of 899 ps on ``ro_data[244]``, and 170 pins at the top broke the
  320 ps slew limit, up to 650 ps.

Fixes, one per round
--------------------

=====  ===========================================================================================
run    change
=====  ===========================================================================================
T20a   lookup registers up to 150 um from their pins toward the ``pu_lk`` pins
T20b   T20a, the merge's buffered flag formed for both values of ready and selected by it, the
       row-input control registers at their pins, the hot-flag copies with their shares, the scan
       outputs' buffers left to repair (the hot-flag placement matched no name; fixed in T20f)
T20c   T20b without the row-input registers at their pins, on a slice with its port buffers at
       the pins
T20d   T20c, the response buffer's rows written whatever ready says, and the place counts' last
       alternatives kept apart for ready; the repair setting ``PNR_CLOSE_REACHABLE=1`` on the
       flow's command line, which the flow did not pass on (T20e without it gave the same result)
T20f   T20d, hot-flag copies placed, and the ``pu_rsp`` tag and kind registers at their pins
T20h   T20f, and the setup repair after placement set to close the ends within reach
       (``set_opt_config -close_reachable 1``, see ``tools/README.rst``)
T20i   T20h, and the router's high effort
T21    CI run on a clean clone of 6cc5abd: T20h's settings on the slice of the commit
T22    T21 with the tag registers left to the placer and the row input's valid and kind
       registers up to 150 um from their pins toward the ``pu_lk`` pins (clean clone of da96054)
T23    CI run on a clean clone of 37e6923: T22's settings on the slice with its new supply grid
=====  ===========================================================================================

====  ==========  ==========  =========  ========  =======  =============================================================
run   clk WNS ps  clk TNS ns  endpoints  fclk WNS  hold ps  worst endpoint
====  ==========  ==========  =========  ========  =======  =============================================================
T19   -60.8       -2.19       109        +96.0     +31.8    lookup to slice 3's ``lk_id_q``
T20a  -57.7       -0.47       27         +82.8     +31.9    ``pu_rsp_ready`` to ``committed``
T20b  -68.8       -4.19       230        +88.8     +12.7    router's ``delta_id_q`` to slice 3's ``ri_meta_q`` at its pin
T20c  -54.1       -0.28       11         +95.0     +10.2    ``pu_rsp_ready`` to ``committed``
T20d  -33.4       -0.53       30         +70.9     +2.4     fetch copies to port 3's write-back queue
T20f  -33.4       -0.13       10         +70.7     +7.3     port 0's hot flag to the tag register at its pin
T20h  +21.3       0           0          +28.0     +9.5     fill memory to ``fill_data``
T20i  +5.4        0           0          +7.1      +9.5     ``pu_rsp_ready`` to the buffer count
T21   -42.5       -0.37       13         +108.6    +1.0     slice 3's row-input valid register, 340 um from its pin
T22   +9.3        0           0          +37.8     +9.7     ``out_row_q`` to ``pu_rsp_tag[5]``
T23   +5.3        0           0          +35.1     +10.1    port 3's hot flag to the merge's ``out_row_q[26]``
====  ==========  ==========  =========  ========  =======  =============================================================

Each round moved the worst path to another group, and several groups sat within 20 ps of it,
so a round's synthesis alone shifted the result by 10 to 20 ps (T20b against T20a). In every
round from T20a on, the repair's own table ended on a clock-gate enable (the response buffer's
output gate and the write-back rows' gates) at -95 to -157 ps, because the router times the enables
of clock gates against the tree to come, which ``place_timing.txt`` with ideal clocks does not.
The repair then judged the target out of reach and took fewer steps. With the setting
of T20h it went on and closed every other end; its own table ended at -3 ps on the response
buffer's output gate. High effort (T20i) took 10 % longer and ended worse on this draw.

The same settings on another draw (T21, the CI run) ended at -42.5 ps: slice 3's row-input valid
register stood under slice 1, and the tag registers at their pins lengthened the tags' runs
from the ports. T22 gives the row input's valid and kind registers the lookup registers' reach
and leaves the tag registers to the placer. The spread between draws of one setting is some
40 ps, so a single run says little about a change of less.

Not done here: the row input's meta and data registers stay with the placer, because at their
pins the router's delta bus took the whole cycle (T20b). The gate enables that the repair sees against the tree
to come are the clock tree's work (clock-tree record). The scan outputs of the slice still show
22 to 24 fF in its views, because a repair buffer drives each of them from the chain's last flop,
up to 118 um from the pin, and the step after the clock tree adds a buffer at the pin only where
the flop drives the port itself.
