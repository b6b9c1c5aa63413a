# the metal revision of the block that the release signs off, on release 1.3's base

SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

REVISION ?= status_enabled
REVISION_DIR := build/eco/$(REVISION)
REVISION_SOURCE := build/eco_src/$(REVISION)
REVISION_RUN ?= $(SIGNOFF_OUT)/merino_mac_eco_$(REVISION)
REVISION_RUN_G1067 ?= $(REVISION_RUN)_g1067
BASE_MAC_DIR := build/merino_mac

.PHONY: rev-layout rev-source rev-signoff rev-signoff-g1067 rev-checks rev-floorplan handoff-lef mask-list rev-design

# layout and sources of the revision, each by a make of its own with ECO
# set. They are phony, so that only sign-off remakes them: a check that
# reads the revision's files never starts the ECO stage.
rev-layout: $(BASE_MAC_DIR)/final.gds $(SLICE_VIEWS)
	$(MAKE) --no-print-directory eco ECO=$(REVISION) LEVEL=merino_mac

rev-source:
	$(MAKE) --no-print-directory eco-source ECO=$(REVISION)
	$(MAKE) --no-print-directory eco-synth ECO=$(REVISION)

# the patched design's bench on its patched RTL, as CI runs it
rev-design: rev-source
	$(SIGNOFF) run signoff/merino_mac_eco_$(REVISION)_g1067.toml --only design,bench -j 4 --out $(SIGNOFF_OUT)/check-rev

# the tile's runs, whose reports the block's configurations name
$(SIGNOFF_OUT)/merino_slice/report.json: $(SLICE_DIR)/final.gds $(SLICE_VIEWS)
	$(MAKE) --no-print-directory slice-signoff

$(SIGNOFF_OUT)/merino_slice_g1067/report.json: $(SLICE_DIR)/final.gds $(SLICE_VIEWS)
	$(MAKE) --no-print-directory slice-signoff-g1067

.PRECIOUS: $(SIGNOFF_OUT)/merino_slice/report.json $(SIGNOFF_OUT)/merino_slice_g1067/report.json

# sign-off of the revision at each grade, each into its own folder
# The revision's files come from the two recursive makes alone: at this
# level ECO is unset, and the base's synthesis rule would match the
# patched netlist's path.
REVISION_INPUTS := rev-layout rev-source $(SLICE_DIR)/final.gds $(SLICE_VIEWS)
REVISION_FILES := $(REVISION_DIR)/final.def $(REVISION_DIR)/final.gds $(REVISION_SOURCE)/synth.v

rev-signoff: $(REVISION_INPUTS) $(SIGNOFF_OUT)/merino_slice/report.json
	@for file in $(REVISION_FILES); do test -s $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
	$(SIGNOFF) run signoff/merino_mac_eco_$(REVISION).toml $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_OUT)/merino_mac_eco_$(REVISION)

rev-signoff-g1067: $(REVISION_INPUTS) $(SIGNOFF_OUT)/merino_slice_g1067/report.json
	@for file in $(REVISION_FILES); do test -s $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
	$(SIGNOFF) run signoff/merino_mac_eco_$(REVISION)_g1067.toml $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_OUT)/merino_mac_eco_$(REVISION)_g1067

# the own checks on the revision: flat timing and the clock figures at
# 937.5 ps on the faster grade's runs and at 1111 ps on the 900 MHz runs,
# the routed block, hand-off and stack from the ECO's folder, and the
# four-state run on the patched RTL
REVISION_VARIABLES = REQUIRE_FINAL=1 HANDOFF_MAC_DIR=$(REVISION_DIR) REVISION_CHANGES=eco/$(REVISION)/changes \
  MAC_RUN=$(REVISION_RUN_G1067) SLICE_RUN=$(SIGNOFF_OUT)/merino_slice_g1067 \
  MAC_RUN_900=$(REVISION_RUN) SLICE_RUN_900=$(SIGNOFF_OUT)/merino_slice \
  FOURSTATE_DESIGN=eco/$(REVISION)/design.json

REVISION_CHECKS := flat-timing flat-timing-900 clock-insertion scan-shift scan-report spare-list slvt-share fourstate rev-floorplan \
  handoff handoff-lef mask-list check-handoff-paths check-models stack-timing stack-timing-900 stack-seam clock-insertion-ff

rev-checks:
	env $(REVISION_VARIABLES) scripts/run_checks.sh $(REVISION_CHECKS)

# The floorplan check reads the base's placed and routed databases. A metal
# revision moves, adds and resizes no cell, which the ECO stage and
# sign-off's frozen check hold, so the base's figures are the revision's.
rev-floorplan:
	@echo "note  reads build/merino_slice/place.odb, $(BASE_MAC_DIR)/place.odb and both levels' base final.odb, whose cells the revision $(REVISION) keeps"
	@$(MAKE) --no-print-directory check-floorplan

# the hand-off abstract against release 1.3's, byte for byte
BASE_LEF_DIGEST := flow/merino_mac_release_1_3.lef.sha256

handoff-lef: $(HANDOFF_DIR)/merino_mac.lef $(BASE_LEF_DIGEST)
	@echo "note  reads $^"
	@expected=$$(grep -v '^#' $(BASE_LEF_DIGEST) | cut -d ' ' -f 1); \
	found=$$(sha256sum < $(HANDOFF_DIR)/merino_mac.lef | cut -d ' ' -f 1); \
	test -n "$$expected" || { echo "FAIL  $(BASE_LEF_DIGEST) holds no digest"; exit 1; }; \
	if [ "$$found" != "$$expected" ]; then \
	  echo "FAIL  $(HANDOFF_DIR)/merino_mac.lef, written from $(HANDOFF_MAC_DIR)/final.odb, differs from release 1.3's abstract (sha256 $$found, $$expected expected)"; \
	  exit 1; \
	fi; \
	echo "hand-off abstract: byte for byte release 1.3's ($$found), passed"

# layers of the revision's GDS that differ from the base's; only M1 to M3
# and V1 and V2 may
MASK_LIST := $(HANDOFF_DIR)/merino_mac.masks.txt
MASK_LAYERS := M1,M2,M3,V1,V2
MASK_TECHNOLOGY := $(FLOW_HOME)/platforms/asap7/KLayout

mask-list: $(BASE_MAC_DIR)/final.gds $(HANDOFF_MAC_DIR)/final.gds scripts/mask_list.py
	@mkdir -p $(CHECKS_DIR)/masks
	@start=$$(date +%s); status=0; \
	$(KLAYOUT_PYTHON) scripts/mask_list.py $(BASE_MAC_DIR)/final.gds $(HANDOFF_MAC_DIR)/final.gds $(MASK_LIST) \
	  --name $(REVISION) --technology $(MASK_TECHNOLOGY)/asap7.lyt --properties $(MASK_TECHNOLOGY)/asap7.lyp \
	  --allowed $(MASK_LAYERS) > $(CHECKS_DIR)/masks/mask_list.log 2>&1 || status=1; \
	$(call verdict,$(CHECKS_DIR)/masks/mask_list.log,^mask list of ) || status=1; \
	echo "note  mask list in $$(( $$(date +%s) - start )) s"; \
	exit $$status
