{
  "top": "mataro_hb",
  "files": [
    "rtl/hb_pkg.sv",
    "rtl/hb_rst_sync.sv",
    "rtl/hb_icg.sv",
    "rtl/hb_clk_div.sv",
    "rtl/hb_sram.sv",
    "rtl/hb_secded_enc.sv",
    "rtl/hb_secded_dec.sv",
    "rtl/hb_inj_ctl.sv",
    "rtl/hb_err_count.sv",
    "rtl/hb_evt_xfer.sv",
    "rtl/hb_csr.sv",
    "rtl/hb_tok_in.sv",
    "rtl/hb_copy_seq.sv",
    "rtl/hb_bank.sv",
    "rtl/hb_align.sv",
    "rtl/hb_near_buf.sv",
    "rtl/hb_stage.sv",
    "rtl/hb_out.sv",
    "rtl/mataro_hb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mataro_hb_tb",
    "files": [
      "tb/mataro_hb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=literals",
      "+test=copies",
      "+test=errors",
      "+test=backpressure",
      "+test=resets",
      "+test=host",
      "+test=lz4like",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency",
      "+test=injection"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hb_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
