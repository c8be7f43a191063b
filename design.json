{
  "top": "mdc",
  "files": [
    "rtl/mdc_pkg.sv",
    "rtl/mdc_core_pkg.sv",
    "rtl/lib/mdc_icg.sv",
    "rtl/lib/mdc_reset_sync.sv",
    "rtl/lib/mdc_sram_128x64.sv",
    "rtl/lib/mdc_sram_256x128.sv",
    "rtl/lib/mdc_sram_256x64.sv",
    "rtl/lib/mdc_sram_64x28.sv",
    "rtl/lib/mdc_sync.sv",
    "rtl/mdc.sv",
    "rtl/mdc_clk.sv",
    "rtl/mdc_codec.sv",
    "rtl/mdc_east.sv",
    "rtl/mdc_fe.sv",
    "rtl/mdc_l1.sv",
    "rtl/mdc_l2.sv",
    "rtl/mdc_reg.sv",
    "rtl/mdc_scrub.sv",
    "rtl/mdc_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdc_tb",
    "files": [
      "tb/mdc_tb_pkg.sv",
      "tb/mdc_dram.sv",
      "tb/mdc_reg_driver.sv",
      "tb/mdc_scoreboard.sv",
      "tb/mdc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/secded_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=ordering",
      "+test=protocol",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=stalls",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdc_model.py",
  "macros": [
    "macros/fakeram_256x128.v",
    "macros/fakeram_256x64.v",
    "macros/fakeram7_128x64.v",
    "macros/fakeram7_64x28.v"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
