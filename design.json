{
  "top": "cckd",
  "files": [
    "rtl/cckd_pkg.sv",
    "rtl/cckd_sync.sv",
    "rtl/cckd_rst_sync.sv",
    "rtl/cckd_icg.sv",
    "rtl/cckd_check_start.sv",
    "rtl/cckd_sram_256x64.sv",
    "rtl/cckd_sram_64x64.sv",
    "rtl/cckd_ring.sv",
    "rtl/cckd_regs.sv",
    "rtl/cckd_count.sv",
    "rtl/cckd_mbist.sv",
    "rtl/cckd_in.sv",
    "rtl/cckd_dft_twiddle.sv",
    "rtl/cckd_dft.sv",
    "rtl/cckd_cof.sv",
    "rtl/cckd_energy.sv",
    "rtl/cckd_lane.sv",
    "rtl/cckd_fetch.sv",
    "rtl/cckd_isi.sv",
    "rtl/cckd_argmax.sv",
    "rtl/cckd_ctl.sv",
    "rtl/cckd.sv"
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
    "top": "cckd_tb",
    "files": [
      "tb/cckd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=two_chain",
      "+test=idle",
      "+test=stalls",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=b2b",
      "+test=echo",
      "+test=mix",
      "+test=line_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cckd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/cckd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
