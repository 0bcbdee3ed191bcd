{
  "top": "ete_engine",
  "files": [
    "rtl/common/ete_pkg.sv",
    "rtl/common/ete_clock_gate.sv",
    "rtl/common/ete_reset_sync.sv",
    "rtl/common/ete_sram_context.sv",
    "rtl/common/ete_sram_fifo.sv",
    "rtl/common/ete_sram_hotstore.sv",
    "rtl/common/ete_sram_sketch.sv",
    "rtl/common/ete_sram_slotmap.sv",
    "rtl/common/ete_sync.sv",
    "rtl/slice/ete_slice_pkg.sv",
    "rtl/slice/ete_bf16_add.sv",
    "rtl/slice/ete_config.sv",
    "rtl/slice/ete_hash.sv",
    "rtl/slice/ete_hotstore.sv",
    "rtl/slice/ete_lanes.sv",
    "rtl/slice/ete_rowout.sv",
    "rtl/slice/ete_sketch.sv",
    "rtl/slice/ete_slice.sv",
    "rtl/slice/ete_slotmap.sv",
    "rtl/slice/ete_staging.sv",
    "rtl/slice/ete_tracker.sv",
    "rtl/top/ete_crossing_pointers.sv",
    "rtl/top/ete_engine.sv",
    "rtl/top/ete_engine_registers.sv",
    "rtl/top/ete_fetch.sv",
    "rtl/top/ete_fill.sv",
    "rtl/top/ete_lookup_in.sv",
    "rtl/top/ete_request_fifo.sv",
    "rtl/top/ete_resets.sv",
    "rtl/top/ete_response_merge.sv",
    "rtl/top/ete_router.sv",
    "rtl/top/ete_row_queue.sv",
    "rtl/top/ete_slice_port.sv",
    "rtl/top/ete_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "fclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ete_engine_tb",
    "files": [
      "model/sram/fakeram7_128x64.sv",
      "model/sram/fakeram_256x128.sv",
      "model/sram/fakeram_256x64.sv",
      "model/sram/fakeregfile_128x64.sv",
      "model/sram/fakeregfile_64x64.sv",
      "model/cells/ICGx1_ASAP7_75t_R.v",
      "model/ete_model_pkg.sv",
      "tb/ete_tb_if.sv",
      "tb/ete_tb_pkg.sv",
      "tb/ete_scoreboard_pkg.sv",
      "tb/ete_revision_pkg.sv",
      "tb/ete_tests_pkg.sv",
      "tb/ete_pu_agent.sv",
      "tb/ete_fabric_adapter.sv",
      "tb/ete_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bf16_add.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=resets +seed=3",
      "+test=reset_sweep +seed=4",
      "+test=reset_random +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=review +seed=6",
      "+test=ageing +seed=7",
      "+test=promotion +seed=8",
      "+test=saturation +seed=9",
      "+test=directed +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ete_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "ete_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ete_engine/config.mk",
    "sdc": [
      "constraints/ete_engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
