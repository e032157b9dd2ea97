{
  "top": "isq",
  "files": [
    "rtl/isq_pkg.sv",
    "rtl/isq.sv",
    "rtl/isq_book.sv",
    "rtl/isq_cfg.sv",
    "rtl/isq_clock_ctrl.sv",
    "rtl/isq_clock_gate.sv",
    "rtl/isq_cycle_counter.sv",
    "rtl/isq_dispatch.sv",
    "rtl/isq_exec_queue.sv",
    "rtl/isq_flush_copy.sv",
    "rtl/isq_row_copy.sv",
    "rtl/isq_input_regs.sv",
    "rtl/isq_issue.sv",
    "rtl/isq_mbist.sv",
    "rtl/isq_replay_queue.sv",
    "rtl/isq_reset_sync.sv",
    "rtl/isq_result_due.sv",
    "rtl/isq_scoreboard.sv",
    "rtl/isq_slice.sv",
    "rtl/isq_sram_64x64.sv",
    "rtl/isq_sync.sv",
    "rtl/isq_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "jtag_tck",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isq_tb",
    "files": [
      "tb/isq_ref.sv",
      "tb/isq_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=peak_workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush",
      "+test=replay_stress",
      "+test=cfg",
      "+test=resets",
      "+test=mbist",
      "+test=idle",
      "+test=review",
      "+test=mbist_fault +sram_stuck=3,45,17,1 +sram_coupling=6,1,2,40,0 +mbist_fail_map=48"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/isq_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/isq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cuzco: time-based instruction scheduling",
      "RTL design of a 32-bit RISC-V out-of-order processor"
    ]
  }
}
