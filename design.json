{
  "top": "sesia_vec",
  "files": [
    "rtl/bypass.sv",
    "rtl/canceller.sv",
    "rtl/canceller_feed.sv",
    "rtl/cfg_parser.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_bank.sv",
    "rtl/coef_store.sv",
    "rtl/ctrl_regs.sv",
    "rtl/in_port.sv",
    "rtl/iso_clamp.sv",
    "rtl/mac_lane.sv",
    "rtl/mbist.sv",
    "rtl/operand_sel.sv",
    "rtl/out_buf.sv",
    "rtl/out_merge.sv",
    "rtl/path_ctrl.sv",
    "rtl/power_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/row_accum.sv",
    "rtl/row_finish.sv",
    "rtl/scan_out_gate.sv",
    "rtl/sesia_vec.sv",
    "rtl/slot_sched.sv",
    "rtl/sram_512x64.sv",
    "rtl/through_bus.sv",
    "rtl/tone_regs.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "txclk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sesia_vec_tb",
    "files": [
      "tb/through_bus_check.sv",
      "tb/sesia_vec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=join +seed=1",
      "+test=latency +seed=1",
      "+test=bist +seed=1",
      "+test=power +seed=1",
      "+test=refused +seed=1",
      "+test=malformed +seed=1",
      "+test=backpressure +seed=1",
      "+test=registers +seed=1",
      "+test=through +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sesia_vec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
