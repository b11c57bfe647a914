{
  "top": "spc6",
  "files": [
    "build/spc6/src/rtl/spc_sync.sv",
    "build/spc6/src/rtl/spc_reset_sync.sv",
    "build/spc6/src/rtl/spc_regfile_32x46.sv",
    "build/spc6/src/rtl/spc_lane_receiver.sv",
    "build/spc6/src/rtl/spc_elastic_buffer.sv",
    "build/spc6/src/rtl/spc_scheduler_lane.sv",
    "build/spc6/src/rtl/spc_scheduler_unpack.sv",
    "build/spc6/src/rtl/spc_scheduler.sv",
    "build/spc6/src/rtl/spc_clock_gate.sv",
    "build/spc6/src/rtl/spc_regfile_128x64.sv",
    "build/spc6/src/rtl/spc_engine_nco.sv",
    "build/spc6/src/rtl/spc_engine_interpolator.sv",
    "build/spc6/src/rtl/spc_engine_forward.sv",
    "build/spc6/src/rtl/spc_engine_update.sv",
    "build/spc6/src/rtl/spc_engine_pll.sv",
    "build/spc6/src/rtl/spc_engine.sv",
    "build/spc6/src/rtl/spc_ram_256x64.sv",
    "build/spc6/src/rtl/spc_mode_table.sv",
    "build/spc6/src/rtl/spc_registers.sv",
    "build/spc6/src/rtl/spc_summing.sv",
    "build/spc6/src/rtl/spc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "lane_clk0",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_clk1",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_clk2",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_clk3",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "build/spc6/src/tb/spc_tb_pkg.sv",
      "build/spc6/src/tb/spc_tb.sv"
    ],
    "inc": [
      "build/spc6/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=mode_change",
      "+test=interpolation",
      "+test=skew_12",
      "+test=skew_13",
      "+test=registers",
      "+test=reference_change",
      "+test=hold_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/spc6/src/model/spc_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/design.tcl",
    "sdc": [
      "constraints/spc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
