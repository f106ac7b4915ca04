{
  "top": "sre_bucket",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_sram.sv",
    "rtl/sre_lane.sv",
    "rtl/sre_bucket.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sre_top_tb",
    "instance": "dut.u_bucket0",
    "files": [
      "rtl/sre_sync.sv",
      "rtl/sre_regs.sv",
      "rtl/sre_cdc.sv",
      "rtl/sre_agen.sv",
      "rtl/sre_tracker.sv",
      "rtl/sre_return.sv",
      "rtl/sre_dispatch.sv",
      "rtl/sre_drain.sv",
      "rtl/sre_mbist.sv",
      "rtl/sre_top.sv",
      "tb/sre_ref_pkg.sv",
      "tb/sre_core_if.sv",
      "tb/sre_ahb_if.sv",
      "tb/sre_ahb_pkg.sv",
      "tb/sre_slice_pkg.sv",
      "tb/sre_bench_pkg.sv",
      "tb/sre_top_tb.sv"
    ],
    "inc": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=distance",
      "+test=snoop",
      "+test=drain",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=ahb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/sre_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sre_bucket/setup.tcl",
    "sdc": [
      "constraints/sre_bucket.func.sdc",
      "constraints/sre_bucket.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
