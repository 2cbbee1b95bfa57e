{
  "top": "dlc_slice",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dlc_tb",
    "files": [
      "rtl/top/*.v",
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
    "instance": "dut.u_slice0",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dlc_slice/setup.tcl",
    "sdc": [
      "constraints/dlc_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
