# the block: sixteen slice tiles and the control region, hardened as one arrayable macro
kind = "block"
kit = "asap7"
cells = 4000                       # twice the 2,000 cells of the block level at its first synthesis, which replaced
                                   # the estimate of 9,000 for the control region; the tiles are macros here

[limits]
ir_drop_pct = 1.2                  # the block level's share of 2% per rail; each tile keeps 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"            # M8 and M9 carry power

[timing]
max_delay_ns = 1.111               # crossings and asynchronous inputs settle within one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz, the memory controller's user clock
uncertainty_ns = [0.008, 0.033]    # hold, setup

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["casc_in_*", "casc_out_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"       # the abutting routing column's driver, clocks too
load_ff = 5.0                      # the abutting routing column's input and wire

[[goal]]
figure = "bench_macs_per_cycle"    # FIGURE macs_per_cycle from the sustained workload run
min = 160

[[goal]]
figure = "die_area_um2"            # the outline at 58% utilization of the 31,290 um2 of standard cells at RTL freeze
max = 53948
