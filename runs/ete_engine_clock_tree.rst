Top clock tree and global routing (CT20 to CT25)
================================================

Runs of the top's clock-tree stage and global routing on T19's placement (the CI run of
406aa67), in a build folder of their own, 4 threads, at SS with placement parasitics and clock
wires priced as M5. Trials of single stages ran on copies of the placed database.

Causes
------

- 38,794 of the 40,213 top registers stand behind one of 115 clock gates, and the large gates
  (the buffer rows, 512 to 566 flops each) have their registers spread over 450 to 500 um of the
  strip. With the slices as sinks, the tree builder padded the registers up to the slices'
  insertion delay, below the gates, so the gates' clock arrived at 179 to 350 ps and the
  registers that launch their enables at about 540 ps.
- Chains stitched by place joined flops whose clock paths split near the root, so each hop
  carried the derate of some 500 ps of unshared clock path: 24,508 of the 26,279 hold misses
  before repair were scan inputs, and hold repair stopped at 30,808 buffers with -45 ps left.
- The slices block M1 to M6 and M7 runs north-south, so every east-west wire of the top uses the
  strip's M2, M4 and M6.

Fixes
-----

- The tree is built for the top's registers with the slices' and memories' clock pins off the
  net, and then the slices' branch against it (``flow/ete_engine/pre_cts.tcl``,
  ``post_cts.tcl``). Registers now sit at 429 to 450 ps (p10 to p90) and the slices' pins at 175
  to 190 ps, whose views add 212 to 255 ps.
- The chains are stitched again after the tree by a walk down each tree over columns of two
  chains' flops, with a step east or west priced at eight steps north or south, keeping each
  port's chain length (``scan_restitch.tcl``). The CI's scan flush runs on these chains too.
- Registers that launch failing gate enables are clocked higher up their own branch, by at most
  their D slack less 50 ps and never past their own gate, and repair runs again
  (``gate_enable_skew.tcl``).
- The strip's M2, M4 and M6 keep back 15, 5 and 0% of their tracks for global routing.

=====  ==============================  ============  ========  =========  ==========  ============
run    change                          hold buffers  hold ps   setup ps   TNS ns      GRT overflow
=====  ==============================  ============  ========  =========  ==========  ============
T19    stock tree, chains by place     30,808        -45.3     -285.9     -25.2       90,487
CT20   tree for the registers first,   5,590         +10.3     -108.6     -4.9        144,156
       chains walked leaf by leaf
CT23   CT20, enable launches moved,    6,458         +2.2      -105.0     -12.0       44,790
       lowered reserves
CT25   CT23, walk over columns of two  8,502         +5.3      -118.1     -11.9       31,361
       chains
=====  ==============================  ============  ========  =========  ==========  ============

Setup and hold are after the stage's repairs; overflow is in tracks after global routing (CT20
with the stock reserves). CT25 leaves 17.9% of the die over capacity, worst at (167.6, 239.4) um
in the channel between slices 0 and 1; 4,249 nets must cross x = 152.8 um where 4,233 tracks
cross. Its worst setup paths are the write-back queue's row-gate enable (launched by
``queue_row_kind_q``, -102 to -118 ps, which no move can help since the register sits behind
its own gate), the response tag to ``pu_rsp_tag``, ``pu_rsp_ready``, the lookup run and the
core reset synchronizer into ``lk_valid_q``. Single runs of these stages vary by about 15 ps of
setup and 10,000 tracks of overflow (CT20 against a run that only reversed each chain).

The same scripts on T22's placement (run T22C, a clean clone of 14332bc with the shared
clock-pin procedures) ended the tree at -43.2 ps of setup (TNS -0.19 ns) and +10.0 ps of hold,
with 11,607 hold buffers for 6,992 endpoints; one register launching a gate enable moved. The
slices' clock pins see the clock at 166 to 176 ps and the memories up to 539 ps. The chains of
that stage flush in the gate-level scan test. Its global routing (T22G) failed as before: 19% of
the die over capacity, up to 317% at (171.0, 231.4) um in the channel between slices 0 and 1,
and 8,680 nets must cross the span of slice 1 (x = 152.8 to 276.4 um) where the router counts
8,640 tracks. The strip's east-west tracks, not the tree, bound the top's routing: the buses
that cross the strip's middle (the four ports' response buses to the merge, the fill and delta
buses to the four ports, the write-back and request buses) need fewer wires across that span
or more tracks.

In the CI run of 37e6923 (T23C, on T23's placement) the tree ended at -31.7 ps of setup (TNS
-0.12 ns) and +10.0 ps of hold, with 163,412 top cells of which 85,611 are buffers (clock, hold
and repair).

Rejected: the tree builder's gate copies (it chose ``ICGx8DC``, with 114 ps of setup; -168 ps),
own gate copies every 130 um (-188 ps, the enable then reaches copies across the strip),
``-no_insertion_delay`` (gated branches left unbalanced), chains ordered by a tour (more hold
buffers), and a 55 ps slew aim for the tree (-215 ps).

Not run: detailed routing, extraction and every sign-off check of the top. The equivalence check
in CI proves the placed netlist; the restitched chains change only scan-input wiring, which the
check holds at ``scan_en`` = 0, and the CTS-stage netlist was not proved.
