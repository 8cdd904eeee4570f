{
  "top": "rcal",
  "files": [
    "rtl/rcal_sync.sv",
    "rtl/rcal_reset_sync.sv",
    "rtl/rcal_reset.sv",
    "rtl/rcal_clock_gate.sv",
    "rtl/rcal_sram.sv",
    "rtl/rcal_table_bank.sv",
    "rtl/rcal_ingress.sv",
    "rtl/rcal_arbiter.sv",
    "rtl/rcal_credit.sv",
    "rtl/rcal_crossbar.sv",
    "rtl/rcal_lane.sv",
    "rtl/rcal_output.sv",
    "rtl/rcal_temperature.sv",
    "rtl/rcal_table_writer.sv",
    "rtl/rcal_reg_bridge.sv",
    "rtl/rcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "regclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcal_tb",
    "files": [
      "tb/rcal_model.sv",
      "tb/rcal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=credits",
      "+test=registers",
      "+test=swap",
      "+test=extremes",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_start +verilator+rand+reset+2",
      "+test=idle",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rcal_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rcal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
