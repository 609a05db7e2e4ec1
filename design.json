{
  "top": "gauley_sch",
  "files": [
    "rtl/gsch_pkg.sv",
    "rtl/gsch_sync.sv",
    "rtl/gsch_clock_gate.sv",
    "rtl/gsch_sram_256x64.sv",
    "rtl/gsch_sram_256x32.sv",
    "rtl/gsch_slot_ctrl.sv",
    "rtl/gsch_enqueue.sv",
    "rtl/gsch_mcast_cover.sv",
    "rtl/gsch_matcher.sv",
    "rtl/gsch_link_arbiter.sv",
    "rtl/gsch_sched_out.sv",
    "rtl/gsch_ahb_regs.sv",
    "rtl/gauley_sch.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "gauley_sch_tb",
    "files": ["tb/gsch_model.sv", "tb/gauley_sch_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=mcast_cover", "+test=offer", "+test=rewrite",
                 "+test=credits", "+test=reset_phases", "+test=first_access", "+test=order",
                 "+test=starvation", "+test=ring", "+test=framing", "+test=mixed +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gsch_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
