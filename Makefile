SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:
.DEFAULT_GOAL := synth

include tools/tools.mk

LEVELS := merino_slice merino_mac
SIGNOFF_CORES := 4

# sources of each level, in the order of its design JSON
RTL_merino_mac := $(shell scripts/design_files.py design.json)
RTL_merino_slice := $(shell scripts/design_files.py designs/merino_slice.json)
ifeq ($(and $(RTL_merino_mac),$(RTL_merino_slice)),)
$(error the design JSON files give no RTL)
endif

# constraints that synthesis reads
SDC_merino_mac := $(addprefix constraints/,merino_mac.func.sdc merino_mac.ports.sdc merino_margins.sdc merino_drivers.sdc merino_period.sdc)
SDC_merino_slice := $(addprefix constraints/,merino_slice.func.sdc merino_slice.ports.sdc merino_margins.sdc merino_drivers.sdc merino_period.sdc)

# the layout's targets; it may set EARLY_<level> to a placed DEF and add prerequisites to check
-include flow/layout.mk
-include flow/handoff.mk
-include flow/stack.mk
-include flow/pictures.mk
-include flow/eco.mk
-include flow/eco_source.mk

# the project's own checks of the targets that sign-off does not measure
-include scripts/checks.mk
-include tb/bench.mk

EARLY_merino_slice ?= build/merino_slice/synth.v
EARLY_merino_mac ?= build/merino_mac/synth.v
EARLY_FLAGS_merino_mac := -D tile_power=$(NO_TILE_POWER)

.PHONY: synth synth-slice synth-mac equiv-slice early $(addprefix early-,$(LEVELS)) check check-design model-check FORCE

# synthesis
synth: synth-slice synth-mac

synth-slice: build/merino_slice/synth.v

synth-mac: build/merino_mac/synth.v

build/stamps/synth-%: FORCE
	@scripts/stamp.sh $@ $(RTL_$*) $(SDC_$*) tools/synth.tcl tools/synth.mk $(SS_LIBERTY) $(CELL_LEF)

build/%/synth.v: build/stamps/synth-%
	mkdir -p build/$*
	$(call synthesize,$*,$(RTL_$*)) 2>&1 | tee build/$*/synth.log

# equivalence of the tile's netlist with its RTL
equiv-slice: build/merino_slice/equiv/proved

build/stamps/equiv-%: build/%/synth.v FORCE
	@scripts/stamp.sh $@ $(RTL_$*) tools/$*.equiv.yaml tools/equiv.mk tools/synth.mk build/$*/synth.v

build/%/equiv/proved: build/stamps/equiv-%
	$(call prove,$*,$(RTL_$*))
	cp build/stamps/equiv-$* $@

# the same for the placed tile, with scan held off
.PHONY: equiv-slice-placed
equiv-slice-placed: build/merino_slice/equiv_placed/proved

build/stamps/placed-equiv-%: build/%/place.v FORCE
	@scripts/stamp.sh $@ $(RTL_$*) tools/$*.placed.equiv.yaml tools/equiv.mk tools/synth.mk build/$*/place.v

build/%/equiv_placed/proved: build/stamps/placed-equiv-%
	$(call prove_placed,$*,$(RTL_$*),build/$*/place.v)
	cp build/stamps/placed-equiv-$* $@

# constraints against each level's netlist or placed DEF
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_$$*)
	mkdir -p build/$*
	signoff run signoff/$*.toml $(EARLY_FLAGS_$*) --early $(EARLY_$*) -j $(SIGNOFF_CORES) 2>&1 | tee build/$*/early.log

# what CI runs, each target counted as one check
CHECKS := tools-present model-check check-design check-power-feed fourstate synth layout check-floorplan equiv-slice-placed early

check:
	scripts/run_checks.sh $(CHECKS)

check-design:
	signoff run signoff/merino_mac.toml -D tile_power=$(NO_TILE_POWER) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/check-mac
	signoff run signoff/merino_slice.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/check-slice

# the whole sign-off: each grade's tile run before its block's, then the
# project's own checks on the final files, the hand-off set with its abstract
# against release 1.3's, the model check and the two-block stack. The checks
# at 937.5 ps read the faster grade's runs, those at 1111 ps the 900 MHz runs.
SIGNOFF_RUNS := MAC_RUN=build/signoff/merino_mac_g1067 SLICE_RUN=build/signoff/merino_slice_g1067 \
  MAC_RUN_900=build/signoff/merino_mac SLICE_RUN_900=build/signoff/merino_slice

.PHONY: signoff
signoff:
	env REQUIRE_FINAL=1 $(SIGNOFF_RUNS) scripts/run_checks.sh slice-signoff mac-signoff slice-signoff-g1067 mac-signoff-g1067 \
	  flat-timing flat-timing-900 clock-insertion scan-shift scan-report spare-list slvt-share fourstate check-floorplan \
	  handoff handoff-lef check-handoff-paths check-models stack-timing stack-timing-900 stack-seam clock-insertion-ff

# the block's feed points against the pattern that the integration notes give
.PHONY: check-power-feed
check-power-feed:
	python3 scripts/power_sources.py signoff/merino_mac.common.toml --check

# the reference model against its exact cross-check
model-check:
	python3 tests/model/run_check.py

FORCE:
