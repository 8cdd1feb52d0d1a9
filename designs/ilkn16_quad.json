{
  "top": "ilkn16_quad",
  "files": ["rtl/ilkn_pkg.sv",
            "rtl/clock_gate.sv",
            "rtl/crc32_word.sv",
            "rtl/deskew.sv",
            "rtl/ilkn16_quad.sv",
            "rtl/lane_counters.sv",
            "rtl/rx_framing.sv",
            "rtl/rx_lane.sv",
            "rtl/rx_word_lock.sv",
            "rtl/scrambler_step.sv",
            "rtl/sram_2p_64x64.sv",
            "rtl/tx_lane.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "tq_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ilkn_tb",
    "instance": "dut.u_quad0",
    "files": ["rtl/ahb_slave.sv",
              "rtl/chan_buf.sv",
              "rtl/crc24_check.sv",
              "rtl/crc24_word.sv",
              "rtl/csr.sv",
              "rtl/ilkn16_top.sv",
              "rtl/reset_sync.sv",
              "rtl/rx_align.sv",
              "rtl/rx_deframer.sv",
              "rtl/rx_destripe.sv",
              "rtl/rx_path.sv",
              "rtl/sram_2p_128x64.sv",
              "rtl/sync_2ff.sv",
              "rtl/tx_cadence.sv",
              "rtl/tx_framer.sv",
              "rtl/tx_ingress.sv",
              "rtl/tx_path.sv",
              "rtl/tx_rotator.sv",
              "rtl/tx_sched.sv",
              "model/ilkn_ref_pkg.sv",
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
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ilkn16_quad.tcl", "sdc": ["constraints/ilkn16_quad.func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Interlaken Protocol Definition, Revision 1.2"]}
}
