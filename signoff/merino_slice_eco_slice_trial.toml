# the tile's trial ECO at the 1,066.7 MHz grade: two spare inverters in series
# on one net, in metal only, against the routed base
include = ["signoff/merino_slice.limits.toml", "signoff/merino_slice.budgets.toml"]
design = "designs/merino_slice.json"

[files]
synth = "build/merino_slice/synth.v"
def = "build/eco/slice_trial/final.def"
gds = "build/eco/slice_trial/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/merino_slice.func.sdc"]
vars = { CORE_PERIOD = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/merino_slice.shift.sdc"]
vars = { CORE_PERIOD = "937.5" }           # the edge outputs' budget follows the period

# the abutment rule at this period: in + out >= P - U + M = 937.5 - 33 + 100 ps,
# with 470 ps on the edge inputs
[[timing.port]]
name = ["casc_out_*", "down_out_*", "up_out_*"]
output_ns = [0.0, 0.535]

# power at this grade: the workload runs clk at the constraints' period, which
# the bench takes from the first +period_ns it is given
[power]
workload = "test=workload +period_ns=0.9375"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement"

# the base's cells and fill, its pins, clock tree and logic, and every layer
# above the ECO's M1 to M3 stay as routed
[frozen]
start = "build/merino_slice/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree", "logic"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# area recovery of the hold repair, against 1,923.1 um2 at release 1.0: 1,890 um2,
# plus the planned 16.1 um2 of the twelve spare islands in the base layers
# (floorplan chapter, Spare cells)
[[goal]]
figure = "cell_area_um2"
max = 1906.1

[[goal]]
figure = "period_ns"
max = 0.9375
