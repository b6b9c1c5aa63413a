# the 1,066.7 MHz speed grade: the same layout as merino_mac.toml, timed at
# 937.5 ps, with the grade's tile run and the tile's power at that clock
include = ["signoff/merino_mac.limits.toml", "signoff/merino_mac.common.toml", "$tile_power"]
design = "design.json"

# each tile counts at the power of the tile's own run at this grade, which
# make writes from that run's report (scripts/tile_power.py); runs that
# leave out power and ir may name signoff/merino_mac.no_tile_power.toml
[vars]
tile_power = "build/signoff/merino_slice_g1067.power.toml"

[files]
synth = "build/merino_mac/synth.v"
def = "build/merino_mac/final.def"
gds = "build/merino_mac/final.gds"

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

[[goal]]
figure = "period_ns"
max = 0.9375
