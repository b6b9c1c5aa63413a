# the 900 MHz mission: the layout is built for the faster grade and timed
# here at 1111 ps, with the mission's tile run and the tile's power at that clock
include = ["signoff/merino_mac.limits.toml", "signoff/merino_mac.common.toml", "$tile_power"]
design = "design.json"

# each tile counts at the power of the tile's own run at this grade, which
# make writes from that run's report (scripts/tile_power.py); runs that
# leave out power and ir may name signoff/merino_mac.no_tile_power.toml
[vars]
tile_power = "build/signoff/merino_slice.power.toml"

[files]
synth = "build/merino_mac/synth.v"
def = "build/merino_mac/final.def"
gds = "build/merino_mac/final.gds"

[[macro]]
name = "merino_slice"
lef = "build/merino_slice/merino_slice.lef"
gds = "build/merino_slice/final.gds"
lib = { slow = "build/merino_slice/merino_slice_slow.lib", typical = "build/merino_slice/merino_slice_typical.lib", fast = "build/merino_slice/merino_slice_fast.lib" }
report = "build/signoff/merino_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/merino_mac.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/merino_mac.shift.sdc"]
vars = { CORE_PERIOD = "1111" }           # the crossings' bound of one core period
