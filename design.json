{
  "top": "dlc_top",
  "files": [
    "rtl/**/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "csr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "csr_rst_n",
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
    "top": "dlc_tb",
    "files": [
      "tb/dlc_tb_pkg.sv",
      "tb/dlc_*_model.sv",
      "tb/dlc_csr_driver.sv",
      "tb/dlc_tap_driver.sv",
      "tb/dlc_port_checker.sv",
      "tb/dlc_tb.sv",
      "tb/models/*.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +macro_fault=1",
      "+test=bist_refused",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_tap",
      "+test=csr",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dlc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "dlc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dlc_top/setup.tcl",
    "sdc": [
      "constraints/dlc_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
