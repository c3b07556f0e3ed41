{
  "top": "wfe_lane",
  "files": [
    "rtl/wfe_pkg.sv",
    "rtl/wfe_back_aggregate.sv",
    "rtl/wfe_clock_gate.sv",
    "rtl/wfe_combine.sv",
    "rtl/wfe_front_stack.sv",
    "rtl/wfe_lane.sv",
    "rtl/wfe_lane_config.sv",
    "rtl/wfe_lane_current.sv",
    "rtl/wfe_lane_frame.sv",
    "rtl/wfe_lane_input.sv",
    "rtl/wfe_lane_result.sv",
    "rtl/wfe_reduce.sv",
    "rtl/wfe_regfile_128x64.sv",
    "rtl/wfe_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "wfe_tb",
    "files": [
      "rtl/wfe.sv",
      "rtl/wfe_apb_regs.sv",
      "rtl/wfe_config_cdc.sv",
      "rtl/wfe_reset_sync.sv",
      "rtl/wfe_status_cdc.sv",
      "rtl/wfe_sync.sv",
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/wfe_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/constraints/lane_func.sdc"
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