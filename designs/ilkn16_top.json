{
  "top": "ilkn16_top",
  "files": ["rtl/ilkn_pkg.sv", "rtl/[!i]*.sv", "rtl/ilkn16_*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ilkn_tb",
    "files": ["model/ilkn_ref_pkg.sv",
              "tb/ahb_master.sv",
              "tb/gearbox.sv",
              "tb/lane_monitor.sv",
              "tb/rx_scoreboard.sv",
              "tb/tx_stream_checker.sv",
              "tb/user_tx_driver.sv",
              "tb/ilkn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mask_switch",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=registers",
      "+test=phase_skew",
      "+test=calendar_xoff",
      "+test=model_check",
      "+test=stream_rules",
      "+test=fabric_races"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilkn_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "ilkn16_quad"],
  "platform": "asap7",
  "flow": {"config": "flow/ilkn16_top.tcl", "sdc": ["constraints/ilkn16_top.func.sdc"]},
  "goal": {"figure": "payload_mbps_per_lane", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Interlaken Protocol Definition, Revision 1.2"]}
}
