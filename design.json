{
  "top": "blaj_bsa",
  "files": [
    "rtl/bsa_increment.v",
    "rtl/bsa_lzc.v",
    "rtl/bsa_sync.v",
    "rtl/bsa_clock_gate.v",
    "rtl/bsa_sram_sp.v",
    "rtl/bsa_sram_tp.v",
    "rtl/bsa_csa_tree.v",
    "rtl/bsa_exp2.v",
    "rtl/bsa_fma_l.v",
    "rtl/bsa_recip.v",
    "rtl/bsa_apb.v",
    "rtl/bsa_cdc.v",
    "rtl/bsa_stream_in.v",
    "rtl/bsa_mask.v",
    "rtl/bsa_sched.v",
    "rtl/bsa_score.v",
    "rtl/bsa_softmax.v",
    "rtl/bsa_pv.v",
    "rtl/bsa_out.v",
    "rtl/blaj_bsa.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "bench": {
    "top": "blaj_bsa_tb",
    "files": [
      "tb/blaj_bsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=masks",
      "+test=backpressure",
      "+test=backtoback",
      "+test=nan",
      "+test=framing",
      "+test=apb",
      "+test=resets",
      "+test=resync",
      "+test=late"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bsa_model.py",
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
