# one slice tile, hardened and placed sixteen times in the column
# the tile's port budgets follow from the block's and stay in the project's own configuration
kind = "block"
kit = "asap7"
cells = 22000                      # twice the 10,800 cells of a slice at its first synthesis with D = 8,
                                   # which replaced the estimate of 19,000 as the planned size

[limits]
ir_drop_pct = 0.8                  # the tile's share of 2% per rail; the block level keeps 1.2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]
