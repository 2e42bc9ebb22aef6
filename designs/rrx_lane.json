{
  "top": "rrx_lane",
  "files": [
    "rtl/rrx_pkg.sv",
    "rtl/rrx_clock_gate.sv",
    "rtl/rrx_bank_ram.sv",
    "rtl/rrx_result_buf.sv",
    "rtl/rrx_xbar.sv",
    "rtl/rrx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rrx_tb",
    "files": [
      "rtl/rrx_reset_sync.sv",
      "rtl/rrx_ctrl_regs.sv",
      "rtl/rrx_issue_queue.sv",
      "rtl/rrx_swizzle.sv",
      "rtl/rrx_scheduler.sv",
      "rtl/rrx_top.sv",
      "model/rrx_model.sv",
      "tb/rrx_tb.sv"
    ],
    "instance": "dut.g_lane[0].u_lane",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=pv_chain",
      "+test=bursts",
      "+test=reject",
      "+test=result_errors",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=soft_reset",
      "+test=run_stop",
      "+test=error_parity",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rrx_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrx_lane/setup.tcl",
    "sdc": [
      "constraints/rrx_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "operands_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
