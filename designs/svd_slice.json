{
  "top": "svd_slice",
  "files": [
    "rtl/svd_slice.v",
    "rtl/bank_port.v",
    "rtl/chain_stage.v",
    "rtl/clk_gate.v",
    "rtl/csa_tree.v",
    "rtl/dec_stage.v",
    "rtl/ecc_dec.v",
    "rtl/ecc_enc.v",
    "rtl/mbist_seq.v",
    "rtl/mem_collar.v",
    "rtl/merge_stage.v",
    "rtl/pipe_reg.v",
    "rtl/rotator.v",
    "rtl/sram_2p_128x64.v",
    "rtl/upd_ctrl.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svd_slice_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/svd_slice_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=small",
      "+test=ecc",
      "+test=bypass",
      "+test=bist",
      "+test=bist_fault +fault_macro=bank0.g_macro[2].u_ram +fault_kind=mask +fault_bit=40 +bist_expect=2",
      "+test=bist_stuck +fault_macro=bank1.g_macro[1].u_ram +fault_kind=stuck +fault_bit=7 +fault_word=93 +bist_expect=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slice_arith.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/svd_slice/config.mk",
    "sdc": [
      "constraints/svd_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}