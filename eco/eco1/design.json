{
  "top": "rbm",
  "files": [
    "build/eco1/rtl/rbm_pkg.sv",
    "build/eco1/rtl/*.sv"
  ],
  "inc": [
    "build/eco1/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "mem_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbm_tb",
    "files": [
      "build/eco1/tb/rbm_tb_pkg.sv",
      "build/eco1/tb/rbm_*.sv"
    ],
    "inc": [
      "build/eco1/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder",
      "+test=timeout",
      "+test=spill",
      "+test=spill_errors",
      "+test=line_rate",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_apb",
      "+test=apb",
      "+test=directed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/tb/rbm_ref_model.svh",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rbm_environment.sdc",
      "constraints/rbm_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
