{
  "top": "harlane_ec",
  "files": [
    "build/memhold/source/rtl/ec_pkg.sv",
    "build/memhold/source/rtl/ec_clock_gate.sv",
    "build/memhold/source/rtl/ec_sync.sv",
    "build/memhold/source/rtl/ec_reset_sync.sv",
    "build/memhold/source/rtl/ec_bist_collar.sv",
    "build/memhold/source/rtl/ec_sram.sv",
    "build/memhold/source/rtl/ec_history.sv",
    "build/memhold/source/rtl/ec_lane.sv",
    "build/memhold/source/rtl/ec_channel.sv",
    "build/memhold/source/rtl/ec_scheduler.sv",
    "build/memhold/source/rtl/ec_port_control.sv",
    "build/memhold/source/rtl/ec_coef_access.sv",
    "build/memhold/source/rtl/ec_estimate.sv",
    "build/memhold/source/rtl/ec_residual.sv",
    "build/memhold/source/rtl/ec_core.sv",
    "build/memhold/source/rtl/ec_cfg_handler.sv",
    "build/memhold/source/rtl/ec_mbist_controller.sv",
    "build/memhold/source/rtl/ec_tdr.sv",
    "build/memhold/source/rtl/harlane_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harlane_ec_tb",
    "files": [
      "build/memhold/source/tb/harlane_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_ports",
      "+test=activation",
      "+test=burst",
      "+test=coef_access",
      "+test=overrun",
      "+test=bist_traffic",
      "+test=saturation",
      "+test=registers",
      "+test=mbist",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_kbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
