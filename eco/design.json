{
  "top": "gauley_sch",
  "files": [
    "build/eco/src/rtl/gsch_pkg.sv",
    "build/eco/src/rtl/gsch_sync.sv",
    "build/eco/src/rtl/gsch_clock_gate.sv",
    "build/eco/src/rtl/gsch_sram_256x64.sv",
    "build/eco/src/rtl/gsch_sram_256x32.sv",
    "build/eco/src/rtl/gsch_slot_ctrl.sv",
    "build/eco/src/rtl/gsch_enqueue.sv",
    "build/eco/src/rtl/gsch_mcast_cover.sv",
    "build/eco/src/rtl/gsch_matcher.sv",
    "build/eco/src/rtl/gsch_link_arbiter.sv",
    "build/eco/src/rtl/gsch_sched_out.sv",
    "build/eco/src/rtl/gsch_ahb_regs.sv",
    "build/eco/src/rtl/gauley_sch.sv"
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
      "build/eco/src/tb/gsch_model.sv",
      "build/eco/src/tb/gauley_sch_tb.sv"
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
  "model": "build/eco/src/tb/gsch_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco/src/flow/config.mk",
    "sdc": [
      "build/eco/src/constraints/func.sdc"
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
