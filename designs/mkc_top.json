{
  "top": "mkc_top",
  "files": [
    "rtl/mkc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mkc_tb",
    "files": [
      "tb/mkc_tb_pkg.sv",
      "tb/mkc_ref_model.sv",
      "tb/mkc_req_driver.sv",
      "tb/mkc_inv_driver.sv",
      "tb/mkc_result_monitor.sv",
      "tb/mkc_host_memory.sv",
      "tb/mkc_ring_master.sv",
      "tb/mkc_port_checker.sv",
      "tb/mkc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=merge",
      "+test=invalidate",
      "+test=parking",
      "+test=errors",
      "+test=pages",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=bist +verilator+rand+reset+2 +verilator+seed+1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mkc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "mkc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mkc_top.cfg.tcl",
    "sdc": [
      "constraints/mkc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pipe_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
