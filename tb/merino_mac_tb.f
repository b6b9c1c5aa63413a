rtl/merino_pkg.sv
rtl/merino_accumulator.sv
rtl/merino_align_reduce.sv
rtl/merino_apb_regs.sv
rtl/merino_clock_gate.sv
rtl/merino_convert.sv
rtl/merino_ctrl.sv
rtl/merino_ctrl_receive.sv
rtl/merino_ctrl_send.sv
rtl/merino_element_decode.sv
rtl/merino_entry.sv
rtl/merino_fp32_add.sv
rtl/merino_mac.sv
rtl/merino_preload_seq.sv
rtl/merino_product_path.sv
rtl/merino_slice.sv
rtl/merino_sync.sv
rtl/merino_weight_bank.sv
tb/merino_model_pkg.sv
tb/merino_tb_pkg.sv
tb/merino_mac_tb.sv
