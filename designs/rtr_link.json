{
  "top": "rtr_link",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_clk_*.sv",
    "rtl/rtr_sram_*.sv",
    "rtl/rtr_link*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "gardena_rtr_tb",
    "files": [
      "rtl/rtr_spine*.sv",
      "rtl/gardena_rtr.sv",
      "tb/rtr_tb_pkg.sv",
      "tb/rtr_ref_model.sv",
      "tb/rtr_link_peer.sv",
      "tb/rtr_node_peer.sv",
      "tb/gardena_rtr_tb.sv"
    ],
    "inc": ["tb"],
    "instance": "dut.u_link_xp",
    "plusargs": [
      "+period_ns=10 +test=workload",
      "+period_ns=10 +test=reserved",
      "+period_ns=10 +test=channels",
      "+period_ns=10 +test=wrap",
      "+period_ns=10 +test=pin_reset",
      "+period_ns=10 +test=core_reset",
      "+period_ns=10 +test=link_reset",
      "+period_ns=10 +test=pll_divider",
      "+period_ns=10 +test=errors",
      "+period_ns=10 +test=commit",
      "+period_ns=10 +test=align_first",
      "+period_ns=10 +test=align_last"
    ]
  },
  "spec": null,
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtr_link/config.tcl",
    "sdc": ["constraints/rtr_link_func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Automated derivation of NoC Communication Specifications from Application Constraints, sections IV.A and IV.D"]
  }
}
