{
  "top": "mvi",
  "files": [
    "rtl/mvi_pkg.sv",
    "rtl/mvi_sram_64x256.sv",
    "rtl/mvi_sram_256x128.sv",
    "rtl/mvi_sram_2048x39.sv",
    "rtl/mvi_sram_128x64.sv",
    "rtl/mvi_clock_gate.sv",
    "rtl/mvi_sync.sv",
    "rtl/mvi_reset_sync.sv",
    "rtl/mvi_stream_in.sv",
    "rtl/mvi_stream_relay.sv",
    "rtl/mvi_regs.sv",
    "rtl/mvi_config_sync.sv",
    "rtl/mvi_pyramid.sv",
    "rtl/mvi_quarter_banks.sv",
    "rtl/mvi_coarse.sv",
    "rtl/mvi_cost_tree.sv",
    "rtl/mvi_estimator.sv",
    "rtl/mvi_consistency.sv",
    "rtl/mvi_field_store.sv",
    "rtl/mvi_row_writer.sv",
    "rtl/mvi_row_crossbar.sv",
    "rtl/mvi_lane.sv",
    "rtl/mvi_vector_fetch.sv",
    "rtl/mvi_panel_out.sv",
    "rtl/mvi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/mvi_tb_pkg.sv",
      "tb/mvi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/mvi_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
