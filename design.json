{
  "top": "quemado_ce",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/twiddle_rom.sv",
    "rtl/pilot_bank.sv",
    "rtl/bank_arbiter.sv",
    "rtl/pilot_extractor.sv",
    "rtl/correlator_lane.sv",
    "rtl/profile_correlator.sv",
    "rtl/echo_detector.sv",
    "rtl/frequency_interpolator.sv",
    "rtl/ahb_registers.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/quemado_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "quemado_ce_tb",
    "files": [
      "model/ce_model_pkg.sv",
      "tb/quemado_ce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=offset",
      "+test=startup",
      "+test=edges",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=rounding",
      "+test=ordering",
      "+test=mix +seed=7",
      "+test=overwrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ce_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
