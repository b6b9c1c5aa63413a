# the tile's port budgets, the same in both modes and both speed grades; the
# edge outputs' budget follows the period, so each grade's configuration sets it

[[timing.port]]
name = ["op_*", "scan_in*"]
input_ns = [0.005, 0.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["casc_in_*", "down_in_*", "up_in_*"]
input_ns = [0.045, 0.47]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"       # the neighbouring tile's or the west strip's buffer, clock too
load_ff = 5.0

# the operand registers hang on a clock gate that is fed from the clk port
# ahead of the tree, so they capture the west pins about 50 ps before the
# tile's mean arrival at SS; the hold that the operand and scan inputs need
# falls by as much, at both levels
[[timing.offset]]
name = ["s0_data*", "s0_scale*", "s0_weight*", "s0_tag*", "s0_first*", "s0_format*"]
reason = "clocked early through the operand gate on the clk port, so that the operand and scan inputs need no hold delay in the tile or the block"
