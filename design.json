{
  "top": "yawl_dlog",
  "files": [
    "rtl/dlog_pkg.sv",
    "rtl/dlog_clock_gate.sv",
    "rtl/dlog_coalescer.sv",
    "rtl/dlog_coalescer_half.sv",
    "rtl/dlog_csr.sv",
    "rtl/dlog_csr_field.sv",
    "rtl/dlog_drain.sv",
    "rtl/dlog_filter_bank.sv",
    "rtl/dlog_filter_evict_fifo.sv",
    "rtl/dlog_filter_in_fifo.sv",
    "rtl/dlog_ingress.sv",
    "rtl/dlog_regring.sv",
    "rtl/dlog_reset_sync.sv",
    "rtl/dlog_ring_writer.sv",
    "rtl/dlog_run_builder.sv",
    "rtl/dlog_stage_ram.sv",
    "rtl/dlog_sync.sv",
    "rtl/dlog_way_ram.sv",
    "rtl/dlog_xbar.sv",
    "rtl/yawl_dlog.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yawl_dlog_tb",
    "files": [
      "tb/yawl_dlog_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ready_after_valid,log_bursts +seed=2",
      "+test=collide",
      "+test=long_run,gap_groups,run_chain,run_idle,sweep_stall",
      "+test=ring_full",
      "+test=drain,drain_reset,bank_stall,drain_full_ring",
      "+test=core_reset,core_reset_cons",
      "+test=ring_reset,ring_reprogram",
      "+test=windows,window_edge",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dlog_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/interfaces.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
