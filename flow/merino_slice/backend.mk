# back end of the tile

KLAYOUT ?= klayout
SIGNOFF ?= signoff
# --release or --record (never both) for a whole run: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=

SLICE_MODES_SDC := constraints/merino_slice.func.sdc constraints/merino_slice.shift.sdc constraints/merino_slice.ports.sdc constraints/merino_margins.sdc constraints/merino_period.sdc constraints/merino_drivers.sdc
SLICE_BACKEND_TCL := $(FLOW_COMMON) $(SLICE_FLOW)/settings.tcl
SLICE_BACKEND_ENV := SDC_DIR=constraints REPORT_DIR=$(SLICE_DIR)/reports

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ASAP7_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_LAYERS := $(ASAP7_DIR)/KLayout/asap7.lyt

.PHONY: slice-backend slice-signoff slice-timing slice-signoff-g1067 slice-timing-g1067

slice-backend: $(SLICE_DIR)/final.gds $(SLICE_VIEWS)

# scan chains

$(SLICE_DIR)/scan_stitch.stamp: $(SLICE_DIR)/place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_BACKEND_TCL) $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_SDC)

$(SLICE_DIR)/scan_stitch.odb: $(SLICE_DIR)/scan_stitch.stamp
	$(call run_stage,$(SLICE_FLOW)/scan_stitch.tcl,$(SLICE_DIR)/logs/scan_stitch.log,INPUT_DB=$(SLICE_DIR)/place.odb OUTPUT_DB=$@ SDC_FILE=constraints/merino_slice.func.sdc REPORT_DIR=$(SLICE_DIR)/reports)

# clock tree and repair

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/scan_stitch.odb FORCE
	@$(STAMP) $@ $< $(SLICE_BACKEND_TCL) flow/scan_order.tcl $(SLICE_FLOW)/cts.tcl $(SLICE_MODES_SDC)

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.stamp
	$(call run_stage,$(SLICE_FLOW)/cts.tcl,$(SLICE_DIR)/logs/cts.log,INPUT_DB=$(SLICE_DIR)/scan_stitch.odb OUTPUT_DB=$@ $(SLICE_BACKEND_ENV))

# routing and fill

$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< $(SLICE_BACKEND_TCL) $(SLICE_FLOW)/route.tcl $(SLICE_MODES_SDC)

$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v &: $(SLICE_DIR)/route.stamp
	$(call run_stage,$(SLICE_FLOW)/route.tcl,$(SLICE_DIR)/logs/route.log,INPUT_DB=$(SLICE_DIR)/cts.odb OUTPUT_DB=$(SLICE_DIR)/final.odb OUTPUT_DEF=$(SLICE_DIR)/final.def OUTPUT_NETLIST=$(SLICE_DIR)/final.v $(SLICE_BACKEND_ENV))

# GDS

$(SLICE_DIR)/gds.stamp: $(SLICE_DIR)/final.def FORCE
	@$(STAMP) $@ $< $(SLICE_FLOW)/gds.py

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.stamp
	@echo "layout: $(SLICE_FLOW)/gds.py"
	@$(KLAYOUT) -zz -r $(SLICE_FLOW)/gds.py -rd def_file=$(SLICE_DIR)/final.def -rd top_cell=merino_slice \
	  -rd tech_file=$(ASAP7_LAYERS) -rd "lef_files=$(ASAP7_LEF)" -rd "cell_gds=$(ASAP7_GDS)" -rd out_file=$@ \
	  > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(SLICE_DIR)/logs/gds.log; exit 1; }

# views of the routed tile, one corner a session

$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/final.odb FORCE
	@$(STAMP) $@ $< $(SLICE_BACKEND_TCL) $(SLICE_FLOW)/views.tcl $(SLICE_VIEWS_SDC)

SLICE_VIEWS_ENV := INPUT_DB=$(SLICE_DIR)/final.odb SDC_FILE=constraints/merino_slice.views.sdc

$(SLICE_DIR)/merino_slice.lef $(SLICE_DIR)/merino_slice_slow.lib $(SLICE_DIR)/merino_slice_arrival.txt &: $(SLICE_DIR)/views.stamp
	$(call run_stage,$(SLICE_FLOW)/views.tcl,$(SLICE_DIR)/logs/views_slow.log,$(SLICE_VIEWS_ENV) CORNER=slow OUTPUT_LEF=$(SLICE_DIR)/merino_slice.lef OUTPUT_LIB=$(SLICE_DIR)/merino_slice_slow.lib OUTPUT_ARRIVAL=$(SLICE_DIR)/merino_slice_arrival.txt)

$(SLICE_DIR)/merino_slice_typical.lib $(SLICE_DIR)/merino_slice_fast.lib: $(SLICE_DIR)/merino_slice_%.lib: $(SLICE_DIR)/views.stamp
	$(call run_stage,$(SLICE_FLOW)/views.tcl,$(SLICE_DIR)/logs/views_$*.log,$(SLICE_VIEWS_ENV) CORNER=$* OUTPUT_LIB=$@)

# sign-off of the tile, whole or timing alone

slice-signoff: $(SLICE_DIR)/final.gds $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/merino_slice.toml $(SIGNOFF_FLAGS) -j 8 --out build/signoff/merino_slice

slice-timing: $(SLICE_DIR)/final.def
	$(SIGNOFF) run signoff/merino_slice.toml --only slack,electrical -j 8 --out build/signoff/slice_timing

# the same layout at the 1,066.7 MHz grade
slice-signoff-g1067: $(SLICE_DIR)/final.gds $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/merino_slice_g1067.toml $(SIGNOFF_FLAGS) -j 8 --out build/signoff/merino_slice_g1067

slice-timing-g1067: $(SLICE_DIR)/final.def
	$(SIGNOFF) run signoff/merino_slice_g1067.toml --only slack,electrical -j 8 --out build/signoff/slice_timing_g1067
