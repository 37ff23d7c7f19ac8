{
  "top": "gardena_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_clk_*.sv",
    "rtl/rtr_sram_*.sv",
    "rtl/rtr_link*.sv",
    "rtl/rtr_spine*.sv",
    "rtl/gardena_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "gardena_rtr_tb",
    "files": [
      "tb/rtr_tb_pkg.sv",
      "tb/rtr_ref_model.sv",
      "tb/rtr_link_peer.sv",
      "tb/rtr_node_peer.sv",
      "tb/gardena_rtr_tb.sv"
    ],
    "inc": ["tb"],
    "plusargs": [
      "+test=workload",
      "+test=reserved",
      "+test=channels",
      "+test=wrap",
      "+test=pin_reset",
      "+test=core_reset",
      "+test=link_reset",
      "+test=pll_divider",
      "+test=errors",
      "+test=commit",
      "+test=align_first",
      "+test=align_last"
    ]
  },
  "spec": null,
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeram7_256x32", "gardena_pll", "rtr_link"],
  "platform": "asap7",
  "flow": {
    "config": "flow/gardena_rtr/config.tcl",
    "sdc": ["constraints/gardena_rtr_func.sdc"]
  },
  "goal": {"figure": "bench_payload_gbps", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Automated derivation of NoC Communication Specifications from Application Constraints, sections IV.A and IV.D"]
  }
}
