# the 900 MHz mission: the layout is built for the faster grade and timed here at 1111 ps
include = ["signoff/merino_slice.limits.toml", "signoff/merino_slice.budgets.toml"]
design = "designs/merino_slice.json"

[files]
synth = "build/merino_slice/synth.v"
def = "build/merino_slice/final.def"
gds = "build/merino_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/merino_slice.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/merino_slice.shift.sdc"]
vars = { CORE_PERIOD = "1111" }           # the edge outputs' budget follows the period

# the abutment rule at this period: in + out >= P - U + M = 1111 - 33 + 100 ps,
# with 470 ps on the edge inputs
[[timing.port]]
name = ["casc_out_*", "down_out_*", "up_out_*"]
output_ns = [0.0, 0.71]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement"

# area recovery of the hold repair, against 1,923.1 um2 at release 1.0: 1,890 um2,
# plus the planned 16.1 um2 of the twelve spare islands in the base layers
# (floorplan chapter, Spare cells)
[[goal]]
figure = "cell_area_um2"
max = 1906.1
