{
  "top": "bingata_cdec",
  "files": [
    "rtl/common/cdec_pkg.sv",
    "rtl/common/cdec_*_*.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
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
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdec_tb",
    "files": [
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
    "cdec_part",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bingata_cdec/top.mk",
    "sdc": [
      "constraints/bingata_cdec/bingata_cdec.sdc"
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
