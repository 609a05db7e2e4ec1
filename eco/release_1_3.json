{
  "top": "gauley_sch",
  "files": [
    "build/release-1.3/src/rtl/gsch_pkg.sv",
    "build/release-1.3/src/rtl/gsch_sync.sv",
    "build/release-1.3/src/rtl/gsch_clock_gate.sv",
    "build/release-1.3/src/rtl/gsch_sram_256x64.sv",
    "build/release-1.3/src/rtl/gsch_sram_256x32.sv",
    "build/release-1.3/src/rtl/gsch_slot_ctrl.sv",
    "build/release-1.3/src/rtl/gsch_enqueue.sv",
    "build/release-1.3/src/rtl/gsch_mcast_cover.sv",
    "build/release-1.3/src/rtl/gsch_matcher.sv",
    "build/release-1.3/src/rtl/gsch_link_arbiter.sv",
    "build/release-1.3/src/rtl/gsch_sched_out.sv",
    "build/release-1.3/src/rtl/gsch_ahb_regs.sv",
    "build/release-1.3/src/rtl/gauley_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gauley_sch_tb",
    "files": [
      "build/release-1.3/src/tb/gsch_model.sv",
      "build/release-1.3/src/tb/gauley_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mcast_cover",
      "+test=offer",
      "+test=rewrite",
      "+test=credits",
      "+test=reset_phases",
      "+test=first_access",
      "+test=order",
      "+test=starvation",
      "+test=ring",
      "+test=framing",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release-1.3/src/tb/gsch_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/release-1.3/src/flow/config.mk",
    "sdc": [
      "build/release-1.3/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
