Floorplan check on a bad input (C01)
====================================

The floorplan check was run once on a layout that is known to be wrong, to see that it fails.
We took the placed DEF of run T02 and changed three things by hand:

- the fetch-context memory ``u_fetch.u_context_meta.u_macro`` turned to ``R180``,
- slice ``u_slice_3`` moved 20 um east, which widens its channel and pushes it past the core,
- a copy of the flow settings with ``MAX_ROUTING_LAYER = M8``.

Command::

    python3 scripts/check_floorplan.py --level ete_engine --def bad.def --config bad_config.mk \
      --lef (kit LEFs, memory LEFs, slice LEF) --pending signoff/pending

Lines of the report::

    FAIL     floorplan/ete_engine/macro_orientation: 1 macros outside ['MY', 'R0']: u_fetch.u_context_meta.u_macro R180
    FAIL     floorplan/ete_engine/macro_legal: 1 macros outside the core, 0 overlapping pairs
    FAIL     floorplan/ete_engine/slice_channels: channels [8.568, 8.712, 28.568] um (at most 10.0)
    FAIL     floorplan/ete_engine/routing_layers: signal layers M2 to M8 (target M2 to M7)
    floorplan/ete_engine FAIL: ...

The check exited with 1 and named each of the three faults. The same run also failed the scan
targets (``chains_traced``, ``chain_length``, ``chain_clocks``), because T02 was stitched for 32 top
chains and the check already expected the 128 that the interface now gives. That was a true
fault of that layout too, not a fault of the check.

Not checked by this run: the keep-out, pin-side and supply-layer targets were not given a bad
input.
