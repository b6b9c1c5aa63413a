{
  "top": "merino_mac",
  "files": [
    "rtl/merino_pkg.sv",
    "rtl/merino_clock_gate.sv",
    "rtl/merino_sync.sv",
    "rtl/merino_element_decode.sv",
    "rtl/merino_align_reduce.sv",
    "rtl/merino_convert.sv",
    "rtl/merino_product_path.sv",
    "rtl/merino_weight_bank.sv",
    "rtl/merino_fp32_add.sv",
    "rtl/merino_slice.sv",
    "rtl/merino_entry.sv",
    "rtl/merino_ctrl_send.sv",
    "rtl/merino_ctrl_receive.sv",
    "rtl/merino_apb_regs.sv",
    "rtl/merino_preload_seq.sv",
    "rtl/merino_accumulator.sv",
    "rtl/merino_ctrl.sv",
    "rtl/merino_mac.sv"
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
    "files": ["tb/merino_model_pkg.sv", "tb/merino_tb_pkg.sv", "tb/merino_mac_tb.sv"],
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
  "model": "tb/merino_model_pkg.sv",
  "macros": ["merino_slice"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/merino_mac.func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
