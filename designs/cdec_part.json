{
  "top": "cdec_part",
  "files": [
    "rtl/common/cdec_pkg.sv",
    "rtl/common/cdec_*_*.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cdec_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/top/*.sv",
      "tb/cdec_tb_*.sv",
      "tb/cdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pool"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random_mix +seed=1",
      "+test=random_mix +seed=2",
      "+test=set_conflict",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=idle_wake",
      "+test=mbist_tap +sram_fault=u_meta_cache.u_way1,u_part2. +sram_fault_bit=5 +sram_fault_ns=15000",
      "+test=one_partition",
      "+test=idle_power",
      "+test=late_fill"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cdec_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdec_part/part.mk",
    "sdc": [
      "constraints/cdec_part/cdec_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_return_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
