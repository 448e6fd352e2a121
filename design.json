{
  "top": "ulithi_svd",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulithi_svd_tb",
    "files": [
      "tb/models/fakeregfile_64x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/ulithi_svd_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=special",
      "+test=sweep_limit",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ecc",
      "+test=ecc_stuck +fault_macro=slice_2.u_bank0.g_macro[0].u_ram +fault_kind=stuck +fault_bit=52 +fault_word=0",
      "+test=bist",
      "+test=bist_fault +fault_macro=slice_5.u_bank0.g_macro[2].u_ram +fault_kind=mask +fault_bit=40 +bist_expect=32",
      "+test=bist_stuck +fault_macro=bd_ram.u_sram.u_macro +fault_kind=stuck +fault_bit=3 +fault_word=61 +bist_expect=48"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulithi_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "svd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulithi_svd/config.mk",
    "sdc": [
      "constraints/ulithi_svd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}