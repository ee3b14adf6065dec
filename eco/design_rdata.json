{
  "top": "mvi",
  "files": [
    "build/fast/rdata/src/rtl/mvi_pkg.sv",
    "build/fast/rdata/src/rtl/mvi_sram_64x256.sv",
    "build/fast/rdata/src/rtl/mvi_sram_256x128.sv",
    "build/fast/rdata/src/rtl/mvi_sram_2048x39.sv",
    "build/fast/rdata/src/rtl/mvi_sram_128x64.sv",
    "build/fast/rdata/src/rtl/mvi_clock_gate.sv",
    "build/fast/rdata/src/rtl/mvi_sync.sv",
    "build/fast/rdata/src/rtl/mvi_reset_sync.sv",
    "build/fast/rdata/src/rtl/mvi_stream_in.sv",
    "build/fast/rdata/src/rtl/mvi_stream_relay.sv",
    "build/fast/rdata/src/rtl/mvi_regs.sv",
    "build/fast/rdata/src/rtl/mvi_config_sync.sv",
    "build/fast/rdata/src/rtl/mvi_pyramid.sv",
    "build/fast/rdata/src/rtl/mvi_quarter_banks.sv",
    "build/fast/rdata/src/rtl/mvi_coarse.sv",
    "build/fast/rdata/src/rtl/mvi_cost_tree.sv",
    "build/fast/rdata/src/rtl/mvi_estimator.sv",
    "build/fast/rdata/src/rtl/mvi_consistency.sv",
    "build/fast/rdata/src/rtl/mvi_field_store.sv",
    "build/fast/rdata/src/rtl/mvi_row_writer.sv",
    "build/fast/rdata/src/rtl/mvi_row_crossbar.sv",
    "build/fast/rdata/src/rtl/mvi_lane.sv",
    "build/fast/rdata/src/rtl/mvi_vector_fetch.sv",
    "build/fast/rdata/src/rtl/mvi_panel_out.sv",
    "build/fast/rdata/src/rtl/mvi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvi_tb",
    "files": [
      "build/fast/rdata/src/tb/mvi_tb_pkg.sv",
      "build/fast/rdata/src/tb/mvi_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fast/rdata/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=step",
      "+test=edges",
      "+test=coarse",
      "+test=core_reset_start",
      "+test=core_reset_mid",
      "+test=pair_restart",
      "+test=cfg_reset_odd",
      "+test=cfg_reset_even",
      "+test=registers",
      "+test=malformed",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/rdata/src/model/mvi_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_fast.mk",
    "sdc": [
      "constraints/func_fast_sram.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_subpixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
