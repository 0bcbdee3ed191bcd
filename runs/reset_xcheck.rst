Reset X check of the engine netlist (G03, G04)
==============================================

The reset X check runs the engine netlist, with the slice netlist in each slice, in four states
from X. ``clk`` runs at 0.68 ns and ``fclk`` at 0.909 ns (0.910 ns at the testbench's 1 ps
resolution). Both resets are low from time zero and each rises at a falling edge of its own
clock once both clocks have given 16 rising edges, which is the minimum length in the interface
note (section "Resets"). ``scan_en`` and ``test_mode`` are low.

After the resets the testbench waits for the slices to clear their memories, then sends 24
lookups (12 row IDs, each twice), a read of ``ENGINE_INFO`` and four gradient deltas. A simple
fabric adapter grants 8 request and 8 write-data credits, grants each again six cycles after a
request uses it, and answers every read with a fill while it holds a fill credit. The run lasts
800 ``clk`` cycles after the resets.

At every falling edge of either clock after both resets have risen, every one-bit output
(``pu_lk_ready``, ``pu_gd_ready``, ``pu_rsp_valid``, ``fab_fill_credit``, ``fab_wb_valid``,
``fab_req_valid``) must be 0 or 1. The run also fails when not every lookup and packet gets its
response, so that a design stuck in reset can't pass.

Command::

    make reset-xcheck                      # GATES_STAGE=3_place by default
    make reset-xcheck RESET_XCHECK_CYCLES=2000

Netlists and cell models are the same as for the scan flush (run record "Scan flush of both
levels").

G03: placed databases
---------------------

Run on the placed databases of both levels in ``build/flow`` (commit 41ae29f with the working
tree's uncommitted RTL and flow changes), 4 threads, 10 to 17 s of wall time.

Lines of the log::

    resets released at 14.560 ns, after 21 clk and 16 fclk edges
    SUMMARY checks 1431 unknown 0 requests 16 writes 4 fills 12 responses 25
    ete_engine: RESET XCHECK PASS

The 16 fabric requests are the 12 cold reads and the 4 accumulates of the deltas, which went to
rows that were not hot.

G04: bad input
--------------

In a copy of the engine netlist, the flop ``u_response_merge.out_valid_q`` took its own ``QN``
as ``D``, so that it holds whatever it starts with and never leaves X. It drives
``pu_rsp_valid`` through the gate with the port reset. The copy was given to the check with
``GATES_ENGINE_NETLIST``.

Lines of the log::

    UNKNOWN at 16.320 ns (clk falling): pu_lk_ready 0 pu_gd_ready 0 pu_rsp_valid x fab_fill_credit 0 fab_wb_valid 0 fab_req_valid 0
    SUMMARY checks 103 unknown 100 requests 0 writes 0 fills 0 responses 0
    ERROR: tb/gates/reset_xcheck_tb.sv:269: RESET XCHECK FAIL: unknown control outputs
    ete_engine: RESET XCHECK FAIL (exit 1), see build/gates/bad/reset_xcheck.log

The target exited with 2. The first three samples after the resets were clean, because the port
reset still held ``pu_rsp_valid`` low. The run stops at the hundredth unknown sample.

================  ===============  ======
input             unknown/checks   result
================  ===============  ======
placed netlists   0 / 1431         pass
stuck flop        100 / 103        fail
================  ===============  ======

Not checked
-----------

- Outputs are sampled at falling edges only. A short X between edges, which a zero-delay run
  could show only as a race, is not looked for.
- The cell models combine X as the Liberty functions' sums of products do, which is more
  pessimistic than the silicon for some multiplexing cells. No false X was seen here.
- Wide outputs (``pu_rsp_kind``, ``pu_rsp_tag``, data buses and ``scan_out``) are not checked,
  even while their valid is high.
- Only one start (all X) and one release order were run, both resets together. Each reset alone
  and a random start are not run at gate level.
- No routed database existed yet.
