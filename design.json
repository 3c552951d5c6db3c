{
  "top": "fennec_l2s",
  "files": [
    "rtl/l2s_pkg.sv",
    "rtl/l2s_clock_gate.sv",
    "rtl/l2s_sync.sv",
    "rtl/l2s_reset_sync.sv",
    "rtl/l2s_rf_64x64.sv",
    "rtl/l2s_sram_64x256.sv",
    "rtl/l2s_sram_256x256.sv",
    "rtl/l2s_init.sv",
    "rtl/l2s_req_in.sv",
    "rtl/l2s_write_buffer.sv",
    "rtl/l2s_bank_queue.sv",
    "rtl/l2s_age_select.sv",
    "rtl/l2s_bank.sv",
    "rtl/l2s_mem_if.sv",
    "rtl/l2s_return_buffer.sv",
    "rtl/l2s_counters.sv",
    "rtl/l2s_ring_node.sv",
    "rtl/fennec_l2s.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fennec_l2s_tb",
    "files": [
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/l2s_tb_pkg.sv",
      "tb/fennec_l2s_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=hazard",
      "+test=order",
      "+test=locked",
      "+test=core_reset",
      "+test=ring",
      "+test=stray_fill",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/l2s_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fennec_l2s_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
