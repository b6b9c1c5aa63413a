# metal revision 1 of the block at the 1,066.7 MHz grade: STATUS.ENABLED and
# STATUS.REV from spare cells, in M1 to M3 on release 1.3's routed layout
include = ["signoff/merino_mac.limits.toml", "signoff/merino_mac.common.toml", "signoff/merino_mac_eco_status_enabled.common.toml"]
design = "eco/status_enabled/design.json"

[files]
synth = "build/eco_src/status_enabled/synth.v"
def = "build/eco/status_enabled/final.def"
gds = "build/eco/status_enabled/final.gds"

[[macro]]
name = "merino_slice"
lef = "build/merino_slice/merino_slice.lef"
gds = "build/merino_slice/final.gds"
lib = { slow = "build/merino_slice/merino_slice_slow.lib", typical = "build/merino_slice/merino_slice_typical.lib", fast = "build/merino_slice/merino_slice_fast.lib" }
report = "build/signoff/merino_slice_g1067/report.json"

[power]
macro_mw.merino_slice = 4.54       # the tile's own sign-off run at this grade, its workload at TT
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

# the base's cells and fill, its pins, clock trunk and trees, and every layer
# above M3 stay as released; the logic changes
[frozen]
start = "build/merino_mac/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "period_ns"
max = 0.9375
