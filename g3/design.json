{
  "top": "fdl",
  "files": [
    "build/g3/src/rtl/fdl_pkg.sv",
    "build/g3/src/rtl/fdl.sv",
    "build/g3/src/rtl/fdl_ahb_slave.sv",
    "build/g3/src/rtl/fdl_bridge.sv",
    "build/g3/src/rtl/fdl_clock_gate.sv",
    "build/g3/src/rtl/fdl_coef_mem.sv",
    "build/g3/src/rtl/fdl_combiner.sv",
    "build/g3/src/rtl/fdl_core_regs.sv",
    "build/g3/src/rtl/fdl_egress.sv",
    "build/g3/src/rtl/fdl_history.sv",
    "build/g3/src/rtl/fdl_ingress.sv",
    "build/g3/src/rtl/fdl_lane.sv",
    "build/g3/src/rtl/fdl_mac_group.sv",
    "build/g3/src/rtl/fdl_reset_sync.sv",
    "build/g3/src/rtl/fdl_sequencer.sv",
    "build/g3/src/rtl/fdl_sram.sv",
    "build/g3/src/rtl/fdl_sync.sv",
    "build/g3/src/rtl/fdl_wave_former.sv"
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
      "build/g3/src/tb/fdl_reference_pkg.sv",
      "build/g3/src/tb/fdl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pace=512",
      "+test=vectors +cases=tests/cases/g3 +case_groups=3",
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
  "model": "build/g3/src/model/fdl_model.py",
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
