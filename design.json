{
  "top": "tre_top",
  "files": [
    "rtl/common/tre_pkg.sv",
    "rtl/common/tre_gated_fifo.sv",
    "rtl/common/tre_clock_gate.sv",
    "rtl/common/tre_sync.sv",
    "rtl/common/tre_reset_sync.sv",
    "rtl/common/tre_bank_64x64.sv",
    "rtl/common/tre_bank_128x64.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "clk_ref",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tre_tb",
    "files": [
      "tb/tre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=heap",
      "+test=credit",
      "+test=flows",
      "+test=aging",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_ref",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random",
      "+test=wide"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tre_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "tre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tre_top/config.mk",
    "sdc": [
      "constraints/tre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interconnect Topology Optimization"
    ]
  }
}
