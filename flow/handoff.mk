# hand-off views of the routed block, the model check against the layout, and the two-block stack

ifndef PNR
include tools/tools.mk
endif
PNR_RUN ?= $(PNR) -exit
STAMP ?= sh scripts/stamp.sh
MAC_DIR ?= build/merino_mac
SLICE_DIR ?= build/merino_slice
MAC_FLOW ?= flow/merino_mac
FLOW_COMMON ?= flow/common.tcl

# the routed levels that the views come from, and the change file when the
# block is a metal revision of its base
HANDOFF_MAC_DIR ?= $(MAC_DIR)
HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
METAL_CHANGES ?=
HANDOFF_DIR ?= build/handoff
STACK_DIR ?= build/stack

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
MAC_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/merino_mac_$(corner).lib)
SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/merino_slice_$(corner).lib)
MAC_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/merino_mac.$(mode).sdc)
# the same constraints at the 900 MHz mission's period
MAC_MODE_SDC_900 := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/merino_mac_900mhz.$(mode).sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,merino_mac.revision merino_mac.gds merino_mac.def merino_mac.lef merino_mac.v merino_mac.spef merino_mac.pins.csv \
  merino_slice.v merino_slice.lef merino_slice.spef merino_slice.spares.csv merino_mac.spares.csv) $(MAC_LIBS) $(SLICE_LIBS) $(MAC_MODE_SDC) $(MAC_MODE_SDC_900)

.PHONY: handoff handoff-lef check-models stack-timing

# revision name of the set: the all-layer base and the metal revision on it;
# a metal revision's build sets METAL_REVISION
BASE_REVISION := B
METAL_REVISION ?= 0

$(HANDOFF_DIR)/merino_mac.revision: FORCE
	@mkdir -p $(dir $@)
	@printf 'merino_mac revision %s%s\nbase revision %s, all layers\nmetal revision %s\n' \
	  $(BASE_REVISION) $(METAL_REVISION) $(BASE_REVISION) $(METAL_REVISION) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

handoff: $(HANDOFF_FILES)
	@echo "note  reads $(HANDOFF_MAC_DIR)/final.odb, final.gds and final.def, the base's $(MAC_DIR)/place.def, the tile's $(HANDOFF_SLICE_DIR) views, final.odb and final.v$(if $(METAL_CHANGES), and $(METAL_CHANGES))"

# models and abstract, one corner a session, with the netlist and the wires
# from the slow session

VIEWS_TCL := $(FLOW_COMMON) $(MAC_FLOW)/settings.tcl $(MAC_FLOW)/views.tcl
VIEWS_SDC := constraints/merino_mac.views.sdc constraints/merino_mac.ports.sdc constraints/merino_margins.sdc constraints/merino_period.sdc
VIEWS_ENV := INPUT_DB=$(HANDOFF_MAC_DIR)/final.odb
TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_DIR)/merino_slice_$(corner).lib)

$(HANDOFF_DIR)/views.stamp: $(HANDOFF_MAC_DIR)/final.odb $(TILE_LIBS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $< $(TILE_LIBS) $(VIEWS_TCL) $(VIEWS_SDC)

$(HANDOFF_DIR)/merino_mac.lef $(HANDOFF_DIR)/merino_mac.v $(HANDOFF_DIR)/merino_mac.spef $(HANDOFF_DIR)/merino_mac_slow.lib &: $(HANDOFF_DIR)/views.stamp
	$(call run_stage,$(MAC_FLOW)/views.tcl,$(HANDOFF_DIR)/logs/views_slow.log,$(VIEWS_ENV) CORNER=slow TILE_LIB=$(HANDOFF_SLICE_DIR)/merino_slice_slow.lib \
	  SDC_FILE=constraints/merino_mac.views.sdc OUTPUT_LEF=$(HANDOFF_DIR)/merino_mac.lef OUTPUT_NETLIST=$(HANDOFF_DIR)/merino_mac.v \
	  OUTPUT_SPEF=$(HANDOFF_DIR)/merino_mac.spef OUTPUT_LIB=$(HANDOFF_DIR)/merino_mac_slow.lib)

$(HANDOFF_DIR)/merino_mac_typical.lib $(HANDOFF_DIR)/merino_mac_fast.lib: $(HANDOFF_DIR)/merino_mac_%.lib: $(HANDOFF_DIR)/views.stamp
	$(call run_stage,$(MAC_FLOW)/views.tcl,$(HANDOFF_DIR)/logs/views_$*.log,$(VIEWS_ENV) CORNER=$* TILE_LIB=$(HANDOFF_SLICE_DIR)/merino_slice_$*.lib \
	  SDC_FILE=constraints/merino_mac.views.sdc OUTPUT_LIB=$@)

# constraints of each mode, with the port budgets resolved against the routed clock tree

MODES_SDC := constraints/merino_mac.func.sdc constraints/merino_mac.shift.sdc constraints/merino_mac.ports.sdc constraints/merino_margins.sdc constraints/merino_period.sdc constraints/merino_drivers.sdc

$(HANDOFF_DIR)/modes.stamp: $(HANDOFF_MAC_DIR)/final.odb $(HANDOFF_SLICE_DIR)/merino_slice_slow.lib FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $< $(HANDOFF_SLICE_DIR)/merino_slice_slow.lib $(VIEWS_TCL) $(MODES_SDC)

$(MAC_MODE_SDC): $(HANDOFF_DIR)/merino_mac.%.sdc: $(HANDOFF_DIR)/modes.stamp
	$(call run_stage,$(MAC_FLOW)/views.tcl,$(HANDOFF_DIR)/logs/sdc_$*.log,$(VIEWS_ENV) CORNER=slow TILE_LIB=$(HANDOFF_SLICE_DIR)/merino_slice_slow.lib \
	  SDC_FILE=constraints/merino_mac.$*.sdc OUTPUT_SDC=$@)

$(MAC_MODE_SDC_900): $(HANDOFF_DIR)/merino_mac_900mhz.%.sdc: $(HANDOFF_DIR)/modes.stamp
	$(call run_stage,$(MAC_FLOW)/views.tcl,$(HANDOFF_DIR)/logs/sdc_900mhz_$*.log,$(VIEWS_ENV) CORNER=slow TILE_LIB=$(HANDOFF_SLICE_DIR)/merino_slice_slow.lib \
	  CORE_PERIOD=1111 SDC_FILE=constraints/merino_mac.$*.sdc OUTPUT_SDC=$@)

# wires of the tile, for flat timing of the two netlists

$(HANDOFF_DIR)/slice_wires.stamp: $(HANDOFF_SLICE_DIR)/final.odb FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $< $(FLOW_COMMON) $(MAC_FLOW)/settings.tcl scripts/model_arcs.tcl

$(HANDOFF_DIR)/merino_slice.spef: $(HANDOFF_DIR)/slice_wires.stamp
	$(call run_stage,scripts/model_arcs.tcl,$(HANDOFF_DIR)/logs/slice_wires.log,ROUTED_DB=$(HANDOFF_SLICE_DIR)/final.odb OUTPUT_SPEF=$@)

# layout, tile views and pin order

$(HANDOFF_DIR)/merino_mac.gds: $(HANDOFF_MAC_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/merino_mac.def: $(HANDOFF_MAC_DIR)/final.def
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/merino_slice.v: $(HANDOFF_SLICE_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/merino_slice.lef $(SLICE_LIBS): $(HANDOFF_DIR)/%: $(HANDOFF_SLICE_DIR)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/merino_mac.pins.csv: $(HANDOFF_DIR)/merino_mac.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< merino_mac $@

# spare cells of each level, checked after routing against its placement;
# a metal revision keeps the base's placement and marks the spares it uses

$(HANDOFF_DIR)/merino_slice.spares.csv: $(HANDOFF_SLICE_DIR)/place.def $(HANDOFF_SLICE_DIR)/final.def scripts/spare_list.py
	@mkdir -p $(dir $@)
	python3 scripts/spare_list.py merino_slice $(HANDOFF_SLICE_DIR)/place.def $(HANDOFF_SLICE_DIR)/final.def $@ \
	  --placed-list $(HANDOFF_SLICE_DIR)/reports/spares_placed.txt

$(HANDOFF_DIR)/merino_mac.spares.csv: $(MAC_DIR)/place.def $(HANDOFF_MAC_DIR)/final.def $(HANDOFF_SLICE_DIR)/merino_slice.lef scripts/spare_list.py $(METAL_CHANGES)
	@mkdir -p $(dir $@)
	python3 scripts/spare_list.py merino_mac $(MAC_DIR)/place.def $(HANDOFF_MAC_DIR)/final.def $@ \
	  --placed-list $(MAC_DIR)/reports/spares_placed.txt --tile-lef $(HANDOFF_SLICE_DIR)/merino_slice.lef $(if $(METAL_CHANGES),--changes $(METAL_CHANGES))

# the abstract's size, pins and supplies against release 1.3's, which every
# later revision keeps; its obstructions may change
BASE_LEF_SECTIONS := flow/merino_mac_release_1_3.lef.sections

handoff-lef: $(HANDOFF_DIR)/merino_mac.lef $(BASE_LEF_SECTIONS) scripts/lef_sections.py
	@echo "note  $(HANDOFF_DIR)/merino_mac.lef is written from $(HANDOFF_MAC_DIR)/final.odb"
	@python3 scripts/lef_sections.py check $(HANDOFF_DIR)/merino_mac.lef $(BASE_LEF_SECTIONS)

# each corner's model against the routed block with its tiles' netlists and
# the same wires, under the same constraints, over a sweep of input slews and
# output loads. The model's session at the port drivers takes the sweep from
# the model's tables, then the model and the layout are timed over it.

MODEL_CHECK_DIR := $(HANDOFF_DIR)/check
MODEL_CHECK_ENV := SDC_FILE=constraints/merino_mac.views.sdc DRIVERS_SDC=constraints/merino_drivers.sdc MARGINS_SDC=constraints/merino_margins.sdc
LAYOUT_ENV := BLOCK_NETLIST=$(HANDOFF_DIR)/merino_mac.v BLOCK_SPEF=$(HANDOFF_DIR)/merino_mac.spef \
  TILE_NETLIST=$(HANDOFF_DIR)/merino_slice.v TILE_SPEF=$(HANDOFF_DIR)/merino_slice.spef

check-models: $(MAC_LIBS) $(addprefix $(HANDOFF_DIR)/,merino_mac.v merino_mac.spef merino_slice.v merino_slice.spef)
	@mkdir -p $(MODEL_CHECK_DIR)
	@echo "note  reads $^, written from $(HANDOFF_MAC_DIR)/final.odb"
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  start=$$(date +%s); \
	  out=$(MODEL_CHECK_DIR)/$$corner; \
	  rm -f $$out.points $$out.*.arcs; \
	  env SIDE=model CORNER=$$corner $(MODEL_CHECK_ENV) MODEL_LIB=$(HANDOFF_DIR)/merino_mac_$$corner.lib DRIVER=1 POINTS_OUT=$$out.points \
	    OUTPUT=$$out.model_driver.arcs $(PNR_RUN) scripts/model_arcs.tcl > $$out.model_driver.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $$out.model_driver.log; status=1; }; \
	  env SIDE=model CORNER=$$corner $(MODEL_CHECK_ENV) MODEL_LIB=$(HANDOFF_DIR)/merino_mac_$$corner.lib POINTS=$$out.points \
	    OUTPUT=$$out.model.arcs $(PNR_RUN) scripts/model_arcs.tcl > $$out.model.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $$out.model.log; status=1; }; \
	  env SIDE=layout CORNER=$$corner $(MODEL_CHECK_ENV) $(LAYOUT_ENV) POINTS=$$out.points DRIVER=1 \
	    OUTPUT=$$out.layout.arcs $(PNR_RUN) scripts/model_arcs.tcl > $$out.layout.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $$out.layout.log; status=1; }; \
	  python3 scripts/check_models.py $$out.layout.arcs $(HANDOFF_DIR)/merino_mac_$$corner.lib $$out.rpt \
	    $$out.model_driver.arcs $$out.model.arcs > $$out.log 2>&1 || status=1; \
	  grep -E '^(FAIL|note)|^model check' $$out.log || { echo "FAIL  no verdict in $$out.log"; status=1; }; \
	  echo "note  $$corner corner checked in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# two blocks stacked on their abstracts and models, at SS and FF, a session each

stack-timing: $(HANDOFF_DIR)/merino_mac.lef $(HANDOFF_DIR)/merino_mac_slow.lib $(HANDOFF_DIR)/merino_mac_fast.lib
	@mkdir -p $(STACK_DIR)
	@echo "note  reads $^"
	@status=0; \
	for corner in slow fast; do \
	  env CORNER=$$corner BLOCK_LEF=$(HANDOFF_DIR)/merino_mac.lef BLOCK_LIB=$(HANDOFF_DIR)/merino_mac_$$corner.lib \
	    REPORT=$(STACK_DIR)/$$corner OUTPUT_DEF=$(STACK_DIR)/merino_mac_stack.def \
	    $(PNR_RUN) flow/stack/stack.tcl > $(STACK_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|Error)|^stack at' $(STACK_DIR)/$$corner.log || true; \
	  grep -q '^stack at .*: passed' $(STACK_DIR)/$$corner.log || status=1; \
	done; \
	exit $$status

# the same stack at the 900 MHz mission's period, on the same models
.PHONY: stack-timing-900
stack-timing-900:
	@env CORE_PERIOD=1111 $(MAKE) --no-print-directory stack-timing STACK_DIR=$(STACK_DIR)/900mhz

# no hand-off file names a path of the build machine
.PHONY: check-handoff-paths
check-handoff-paths: $(HANDOFF_FILES)
	@echo "note  reads every file in $(HANDOFF_DIR)"
	python3 scripts/check_handoff_paths.py $(HANDOFF_DIR)
