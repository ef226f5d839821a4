{
  "top": "lane",
  "files": [
    "rtl/classifier_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_input.sv",
    "rtl/node_registers.sv",
    "rtl/tree.sv",
    "rtl/score_adder.sv",
    "rtl/pileup_correction.sv",
    "rtl/decision.sv",
    "rtl/lane_parameters.sv",
    "rtl/lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "classifier_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/sram_256x32.sv",
      "rtl/sram_512x32.sv",
      "rtl/density_unit.sv",
      "rtl/broadcast_engine.sv",
      "rtl/model_store.sv",
      "rtl/apb_registers.sv",
      "rtl/apb_bridge.sv",
      "rtl/spine_station.sv",
      "rtl/reset_stages.sv",
      "rtl/decision_counters.sv",
      "rtl/classifier.sv",
      "tb/classifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=same_bin",
      "+test=clk_reset",
      "+test=apb_reset",
      "+test=stop_drain",
      "+test=apb_access",
      "+test=broadcast",
      "+test=extremes",
      "+test=broadcast_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/classifier_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
