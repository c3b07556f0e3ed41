{
  "top": "wfe",
  "files": [
    "rtl/wfe_pkg.sv",
    "rtl/wfe.sv",
    "rtl/wfe_apb_regs.sv",
    "rtl/wfe_back_aggregate.sv",
    "rtl/wfe_clock_gate.sv",
    "rtl/wfe_combine.sv",
    "rtl/wfe_config_cdc.sv",
    "rtl/wfe_front_stack.sv",
    "rtl/wfe_lane.sv",
    "rtl/wfe_lane_config.sv",
    "rtl/wfe_lane_current.sv",
    "rtl/wfe_lane_frame.sv",
    "rtl/wfe_lane_input.sv",
    "rtl/wfe_lane_result.sv",
    "rtl/wfe_reduce.sv",
    "rtl/wfe_regfile_128x64.sv",
    "rtl/wfe_reset_sync.sv",
    "rtl/wfe_sram_256x128.sv",
    "rtl/wfe_status_cdc.sv",
    "rtl/wfe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfe_tb",
    "files": [
      "model/wfe_model.sv",
      "tb/wfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=frames",
      "+test=frames +seed=2",
      "+test=commit",
      "+test=commit +seed=2",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=wide",
      "+test=overflow",
      "+test=rates",
      "+test=rate_misses",
      "+test=workload",
      "+test=floor_repeats"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wfe_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "wfe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
