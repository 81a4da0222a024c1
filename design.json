{
  "top": "gemv",
  "files": [
    "rtl/gemv_pkg.sv",
    "rtl/gemv.sv",
    "rtl/gemv_arbiter.sv",
    "rtl/gemv_bank.sv",
    "rtl/gemv_bank_sram.sv",
    "rtl/gemv_clock_gate.sv",
    "rtl/gemv_dispatch.sv",
    "rtl/gemv_ingress.sv",
    "rtl/gemv_lane.sv",
    "rtl/gemv_power.sv",
    "rtl/gemv_reset.sv",
    "rtl/gemv_rob.sv",
    "rtl/gemv_rob_sram.sv",
    "rtl/gemv_slice.sv",
    "rtl/gemv_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gemv_tb",
    "files": [
      "model/gemv_model.sv",
      "tb/gemv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sustained6 +seed=1",
      "+test=backpressure +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=wakeup +seed=1",
      "+test=corners +seed=1",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=tokens3 +seed=1",
      "+test=lanes +seed=1",
      "+test=bursts +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gemv_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gemv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pipelined Lattice and Wave Digital Recursive Filters"
    ]
  }
}
