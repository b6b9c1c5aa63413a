# the block's extension trial at the 1,066.7 MHz grade: a load that its net
# reaches over M4 moved behind two spare inverters in series, the inverter's
# input joined to the kept wiring within M1 to M3, against the routed base
include = ["signoff/merino_mac.limits.toml", "signoff/merino_mac.common.toml", "$tile_power"]
design = "design.json"

# each tile counts at the power of the tile's own run at this grade, which
# make writes from that run's report (scripts/tile_power.py); runs that
# leave out power and ir may name signoff/merino_mac.no_tile_power.toml
[vars]
tile_power = "build/signoff/merino_slice_g1067.power.toml"

[files]
synth = "build/merino_mac/synth.v"
def = "build/eco/extension_trial/final.def"
gds = "build/eco/extension_trial/final.gds"

[[macro]]
name = "merino_slice"
lef = "build/merino_slice/merino_slice.lef"
gds = "build/merino_slice/final.gds"
lib = { slow = "build/merino_slice/merino_slice_slow.lib", typical = "build/merino_slice/merino_slice_typical.lib", fast = "build/merino_slice/merino_slice_fast.lib" }
report = "build/signoff/merino_slice_g1067/report.json"

[power]
# the workload runs clk at the constraints' period, which the bench takes
# from the first +period_ns it is given
workload = "test=workload +period_ns=0.9375"

[[mode]]
name = "func"
sdc = ["constraints/merino_mac.func.sdc"]
vars = { CORE_PERIOD = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/merino_mac.shift.sdc"]
vars = { CORE_PERIOD = "937.5" }           # the crossings' bound of one core period

# the base's cells and fill, its pins, clock trunk and trees and logic, and
# every layer above the ECO's M1 to M3 stay as routed
[frozen]
start = "build/merino_mac/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree", "logic"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "period_ns"
max = 0.9375
