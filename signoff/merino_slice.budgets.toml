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
