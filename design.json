{
  "top": "harq_rx",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/rx_capture.sv",
    "rtl/ingress_fifo.sv",
    "rtl/parser.sv",
    "rtl/decision.sv",
    "rtl/seq_table.sv",
    "rtl/matrix_learner.sv",
    "rtl/nack_builder.sv",
    "rtl/loss_reporter.sv",
    "rtl/recovery_ctrl.sv",
    "rtl/estimator.sv",
    "rtl/parity_bank.sv",
    "rtl/parity_bank_column.sv",
    "rtl/parity_store.sv",
    "rtl/egress.sv",
    "rtl/nack_queue.sv",
    "rtl/axil_slave.sv",
    "rtl/core_status.sv",
    "rtl/feedthrough.sv",
    "rtl/harq_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "rx_fclk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_rx_tb",
    "files": [
      "tests/harq_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=min_frames",
      "+test=recovery_2d",
      "+test=nack_race",
      "+test=errors",
      "+test=stall",
      "+test=losses",
      "+test=outage",
      "+test=rtt_step",
      "+test=resets",
      "+test=reset_lengths",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tests/model/harq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/harq_rx/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}