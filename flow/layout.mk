# layout stages of both levels, from the synthesized netlists to global placement

ifndef PNR
include tools/tools.mk
endif
PNR_RUN ?= $(PNR) -exit
OPENROAD ?= openroad

# a stage depends on a stamp of its inputs' content, not on their dates
STAMP ?= sh scripts/stamp.sh

SLICE_DIR := build/merino_slice
MAC_DIR := build/merino_mac
SLICE_FLOW := flow/merino_slice
MAC_FLOW := flow/merino_mac
FLOW_COMMON := flow/common.tcl

SLICE_SDC := constraints/merino_slice.func.sdc constraints/merino_slice.ports.sdc constraints/merino_margins.sdc constraints/merino_period.sdc constraints/merino_drivers.sdc
SLICE_VIEWS_SDC := constraints/merino_slice.views.sdc constraints/merino_slice.ports.sdc constraints/merino_margins.sdc constraints/merino_period.sdc
MAC_SDC := constraints/merino_mac.func.sdc constraints/merino_mac.ports.sdc constraints/merino_margins.sdc constraints/merino_period.sdc constraints/merino_drivers.sdc

# a stage script with its log and its inputs and outputs named in the environment
define run_stage
	@mkdir -p $(dir $(2))
	@echo "layout: $(1)"
	@env $(3) $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

SLICE_VIEWS := $(SLICE_DIR)/merino_slice.lef $(SLICE_DIR)/merino_slice_slow.lib $(SLICE_DIR)/merino_slice_typical.lib $(SLICE_DIR)/merino_slice_fast.lib $(SLICE_DIR)/merino_slice_arrival.txt

.PHONY: layout slice-layout mac-layout layout-early layout-pictures check-floorplan FORCE

layout: slice-layout mac-layout
slice-layout: $(SLICE_DIR)/place.def $(SLICE_DIR)/place.v $(SLICE_VIEWS)
mac-layout: $(MAC_DIR)/place.def
layout-early: $(SLICE_DIR)/place.def $(MAC_DIR)/place.def $(SLICE_VIEWS)
layout-pictures: $(SLICE_DIR)/place.png $(MAC_DIR)/place.png doc/images/merino_mac_north.png

# sign-off's early run and the checks in CI take the placed levels
EARLY_merino_slice := $(SLICE_DIR)/place.def
EARLY_merino_mac := $(MAC_DIR)/place.def
early-merino_mac: $(SLICE_VIEWS)
FORCE:

# tile

$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/synth.v FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $< $(FLOW_COMMON) $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/floorplan.tcl

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	$(call run_stage,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_DIR)/logs/floorplan.log,NETLIST=$(SLICE_DIR)/synth.v OUTPUT_DB=$@)

$(SLICE_DIR)/pdn.stamp: $(SLICE_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/pdn.tcl

$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/pdn.stamp
	$(call run_stage,$(SLICE_FLOW)/pdn.tcl,$(SLICE_DIR)/logs/pdn.log,INPUT_DB=$(SLICE_DIR)/floorplan.odb OUTPUT_DB=$@)

$(SLICE_DIR)/scan_swap.stamp: $(SLICE_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(SLICE_FLOW)/scan_swap.tcl

$(SLICE_DIR)/scan_swap.odb: $(SLICE_DIR)/scan_swap.stamp
	$(call run_stage,$(SLICE_FLOW)/scan_swap.tcl,$(SLICE_DIR)/logs/scan_swap.log,INPUT_DB=$(SLICE_DIR)/pdn.odb OUTPUT_DB=$@)

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/scan_swap.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/place.tcl flow/spares.tcl $(SLICE_SDC)

$(SLICE_DIR)/place.odb $(SLICE_DIR)/place.def &: $(SLICE_DIR)/place.stamp
	$(call run_stage,$(SLICE_FLOW)/place.tcl,$(SLICE_DIR)/logs/place.log,INPUT_DB=$(SLICE_DIR)/scan_swap.odb OUTPUT_DB=$(SLICE_DIR)/place.odb OUTPUT_DEF=$(SLICE_DIR)/place.def SDC_FILE=constraints/merino_slice.func.sdc REPORT_DIR=$(SLICE_DIR)/reports)

$(SLICE_DIR)/netlist.stamp: $(SLICE_DIR)/place.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(SLICE_FLOW)/netlist.tcl

$(SLICE_DIR)/place.v: $(SLICE_DIR)/netlist.stamp
	$(call run_stage,$(SLICE_FLOW)/netlist.tcl,$(SLICE_DIR)/logs/netlist.log,INPUT_DB=$(SLICE_DIR)/place.odb OUTPUT_NETLIST=$@)

# the tile's views come from the routed tile, in flow/merino_slice/backend.mk

# block

MAC_TILE_VIEWS := $(SLICE_DIR)/merino_slice.lef $(SLICE_DIR)/merino_slice_slow.lib
MAC_TILE_ENV := TILE_LEF=$(SLICE_DIR)/merino_slice.lef TILE_LIB=$(SLICE_DIR)/merino_slice_slow.lib

$(MAC_DIR)/floorplan.stamp: $(MAC_DIR)/synth.v $(MAC_TILE_VIEWS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $< $(MAC_TILE_VIEWS) $(FLOW_COMMON) $(MAC_FLOW)/settings.tcl $(MAC_FLOW)/floorplan.tcl

$(MAC_DIR)/floorplan.odb: $(MAC_DIR)/floorplan.stamp
	$(call run_stage,$(MAC_FLOW)/floorplan.tcl,$(MAC_DIR)/logs/floorplan.log,NETLIST=$(MAC_DIR)/synth.v $(MAC_TILE_ENV) OUTPUT_DB=$@)

$(MAC_DIR)/pdn.stamp: $(MAC_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(MAC_FLOW)/settings.tcl $(MAC_FLOW)/pdn.tcl

$(MAC_DIR)/pdn.odb: $(MAC_DIR)/pdn.stamp
	$(call run_stage,$(MAC_FLOW)/pdn.tcl,$(MAC_DIR)/logs/pdn.log,$(MAC_TILE_ENV) INPUT_DB=$(MAC_DIR)/floorplan.odb OUTPUT_DB=$@)

$(MAC_DIR)/scan_swap.stamp: $(MAC_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(MAC_FLOW)/scan_swap.tcl

$(MAC_DIR)/scan_swap.odb: $(MAC_DIR)/scan_swap.stamp
	$(call run_stage,$(MAC_FLOW)/scan_swap.tcl,$(MAC_DIR)/logs/scan_swap.log,$(MAC_TILE_ENV) INPUT_DB=$(MAC_DIR)/pdn.odb OUTPUT_DB=$@)

$(MAC_DIR)/place.stamp: $(MAC_DIR)/scan_swap.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(MAC_FLOW)/settings.tcl $(MAC_FLOW)/place.tcl flow/spares.tcl $(MAC_SDC)

$(MAC_DIR)/place.odb $(MAC_DIR)/place.def &: $(MAC_DIR)/place.stamp
	$(call run_stage,$(MAC_FLOW)/place.tcl,$(MAC_DIR)/logs/place.log,$(MAC_TILE_ENV) INPUT_DB=$(MAC_DIR)/scan_swap.odb OUTPUT_DB=$(MAC_DIR)/place.odb OUTPUT_DEF=$(MAC_DIR)/place.def SDC_FILE=constraints/merino_mac.func.sdc REPORT_DIR=$(MAC_DIR)/reports)

# pictures and the floorplan check

$(SLICE_DIR)/place.png: $(SLICE_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE=$@ IMAGE_WIDTH=1200 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

$(MAC_DIR)/place.png: $(MAC_DIR)/place.def $(SLICE_DIR)/merino_slice.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE=$@ IMAGE_WIDTH=300 $(MAC_TILE_ENV) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(MAC_DIR)/logs/picture.log 2>&1

# the north end of the block for the README: control region, tiles 15 and 14 and the strip
doc/images/merino_mac_north.png: $(MAC_DIR)/place.def $(SLICE_DIR)/merino_slice.lef flow/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE=$@ IMAGE_WIDTH=500 AREA="0 610 68.7 743.04" $(MAC_TILE_ENV) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(MAC_DIR)/logs/picture_north.log 2>&1

# the tile first: the block's utilization counts the tile's cells from its figures.
# Where both routed levels exist, their final utilization is printed beside it.
FINAL_DBS = $(if $(filter 2,$(words $(wildcard $(SLICE_DIR)/final.odb $(MAC_DIR)/final.odb))),both)
check-floorplan: $(SLICE_DIR)/place.odb $(MAC_DIR)/place.odb
	@LEVEL=merino_slice DB=$(SLICE_DIR)/place.odb FIGURES=$(SLICE_DIR)/reports/floorplan_figures.txt \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(SLICE_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(SLICE_DIR)/logs/check_floorplan.log; exit 1; }
	@$(if $(FINAL_DBS),$(foreach level,merino_slice merino_mac,LEVEL=$(level) MEASURE=1 DB=build/$(level)/final.odb FIGURES=build/$(level)/reports/final_figures.txt \
	  $(PNR_RUN) scripts/check_floorplan.tcl > build/$(level)/logs/measure_final.log 2>&1 || { cat build/$(level)/logs/measure_final.log; exit 1; };),true)
	@LEVEL=merino_mac DB=$(MAC_DIR)/place.odb FIGURES=$(SLICE_DIR)/reports/floorplan_figures.txt \
	  $(if $(FINAL_DBS),FINAL_FIGURES="$(foreach level,merino_slice merino_mac,build/$(level)/reports/final_figures.txt)") \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(MAC_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(MAC_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -h '^note  final' $(MAC_DIR)/logs/check_floorplan.log || true
	@grep -h 'floorplan check' $(SLICE_DIR)/logs/check_floorplan.log $(MAC_DIR)/logs/check_floorplan.log

# back end of each level, from placement to the routed database, GDS and views
-include flow/merino_slice/backend.mk
-include flow/merino_mac/backend.mk
