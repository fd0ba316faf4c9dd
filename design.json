{
  "top": "sca",
  "files": [
    "build/eco/rtl/sca_sync.sv",
    "build/eco/rtl/sca_clock_gate.sv",
    "build/eco/rtl/sca_macro_clock_gate.sv",
    "build/eco/rtl/sca_ram_64x64.sv",
    "build/eco/rtl/sca_acc_bank.sv",
    "build/eco/rtl/sca_bus_pipe.sv",
    "build/eco/rtl/sca_srs_in.sv",
    "build/eco/rtl/sca_dft_row.sv",
    "build/eco/rtl/sca_dft_col.sv",
    "build/eco/rtl/sca_power.sv",
    "build/eco/rtl/sca_product.sv",
    "build/eco/rtl/sca_select.sv",
    "build/eco/rtl/sca_merge.sv",
    "build/eco/rtl/sca_readout.sv",
    "build/eco/rtl/sca_regs.sv",
    "build/eco/rtl/sca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sca_tb",
    "files": [
      "build/eco/tb/sca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge_sets",
      "+test=saturation",
      "+test=backtoback +backpressure=20",
      "+test=readout_live +backpressure=25",
      "+test=hopend_burst",
      "+test=proto",
      "+test=forget2",
      "+test=rst_core +case=merge_sets",
      "+test=rst_ahb +case=forget2",
      "+test=stalls +case=readout_live +gaps=20 +backpressure=60",
      "+test=readout_hold +case=hopend_burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sca_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sca_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
