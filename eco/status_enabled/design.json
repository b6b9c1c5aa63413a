{
  "top": "merino_mac",
  "files": [
    "build/eco_src/status_enabled/rtl/merino_pkg.sv",
    "build/eco_src/status_enabled/rtl/merino_clock_gate.sv",
    "build/eco_src/status_enabled/rtl/merino_sync.sv",
    "build/eco_src/status_enabled/rtl/merino_element_decode.sv",
    "build/eco_src/status_enabled/rtl/merino_align_reduce.sv",
    "build/eco_src/status_enabled/rtl/merino_convert.sv",
    "build/eco_src/status_enabled/rtl/merino_product_path.sv",
    "build/eco_src/status_enabled/rtl/merino_weight_bank.sv",
    "build/eco_src/status_enabled/rtl/merino_fp32_add.sv",
    "build/eco_src/status_enabled/rtl/merino_slice.sv",
    "build/eco_src/status_enabled/rtl/merino_entry.sv",
    "build/eco_src/status_enabled/rtl/merino_ctrl_send.sv",
    "build/eco_src/status_enabled/rtl/merino_ctrl_receive.sv",
    "build/eco_src/status_enabled/rtl/merino_apb_regs.sv",
    "build/eco_src/status_enabled/rtl/merino_preload_seq.sv",
    "build/eco_src/status_enabled/rtl/merino_accumulator.sv",
    "build/eco_src/status_enabled/rtl/merino_ctrl.sv",
    "build/eco_src/status_enabled/rtl/merino_mac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "merino_mac_tb",
    "files": ["build/eco_src/status_enabled/tb/merino_model_pkg.sv", "build/eco_src/status_enabled/tb/merino_tb_pkg.sv", "build/eco_src/status_enabled/tb/merino_mac_tb.sv"],
    "inc": [],
    "data": ["tests/cases/arith_cases.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=formats",
      "+test=special",
      "+test=sparse",
      "+test=cascade",
      "+test=preload",
      "+test=bank_hazard",
      "+test=acc_hazard",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=workload",
      "+test=disable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco_src/status_enabled/tb/merino_model_pkg.sv",
  "macros": ["merino_slice"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/merino_mac.func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
