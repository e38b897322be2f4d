{
  "top": "bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_resolver.sv",
    "rtl/bpu_next_address.sv",
    "rtl/bpu_target_registers.sv",
    "rtl/bpu_target_buffer.sv",
    "rtl/bpu_direction.sv",
    "rtl/bpu_return_stack.sv",
    "rtl/bpu_indirect.sv",
    "rtl/bpu_inflight_queue.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu_hint.sv",
    "rtl/bpu_fetch_request.sv",
    "rtl/bpu_regs.sv",
    "rtl/bpu_clock_control.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_reset_sync.sv",
    "rtl/bpu_sram_256x64.sv",
    "rtl/bpu_sram_256x128.sv",
    "rtl/bpu_regfile_64x64.sv",
    "rtl/bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=directed",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Virtual Program Counter (VPC) Prediction, IEEE Transactions on Computers 58(9), 2009, Section 3"
    ]
  }
}
