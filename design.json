{
  "top": "harlane_ec",
  "files": [
    "rtl/ec_pkg.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_sync.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_bist_collar.sv",
    "rtl/ec_sram.sv",
    "rtl/ec_history.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_channel.sv",
    "rtl/ec_scheduler.sv",
    "rtl/ec_port_control.sv",
    "rtl/ec_coef_access.sv",
    "rtl/ec_estimate.sv",
    "rtl/ec_residual.sv",
    "rtl/ec_core.sv",
    "rtl/ec_cfg_handler.sv",
    "rtl/ec_mbist_controller.sv",
    "rtl/ec_tdr.sv",
    "rtl/harlane_ec.sv"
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
      "tb/harlane_ec_tb.sv"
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
