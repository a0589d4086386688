{
  "top": "fdl",
  "files": [
    "rtl/fdl_pkg.sv",
    "rtl/fdl.sv",
    "rtl/fdl_ahb_slave.sv",
    "rtl/fdl_bridge.sv",
    "rtl/fdl_clock_gate.sv",
    "rtl/fdl_coef_mem.sv",
    "rtl/fdl_combiner.sv",
    "rtl/fdl_core_regs.sv",
    "rtl/fdl_egress.sv",
    "rtl/fdl_history.sv",
    "rtl/fdl_ingress.sv",
    "rtl/fdl_lane.sv",
    "rtl/fdl_mac_group.sv",
    "rtl/fdl_reset_sync.sv",
    "rtl/fdl_sequencer.sv",
    "rtl/fdl_sram.sv",
    "rtl/fdl_sync.sv",
    "rtl/fdl_wave_former.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fdl_tb",
    "files": [
      "tb/fdl_reference_pkg.sv",
      "tb/fdl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=waves",
      "+test=crossing",
      "+test=resets",
      "+test=stop",
      "+test=flow",
      "+test=registers",
      "+test=limits",
      "+test=crossing +seed=2",
      "+test=resets +seed=2",
      "+test=stop +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fdl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fdl_func.sdc"
    ]
  },
  "goal": {
    "figure": "step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}