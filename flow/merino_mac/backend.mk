# block back end: scan chains, clock trunk and trees, routing, GDS and sign-off

KLAYOUT ?= klayout
SIGNOFF ?= signoff
# --release or --record (never both) for a whole run: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
MAC_SIGNOFF_JOBS ?= 8

MAC_MODES_SDC := constraints/merino_mac.func.sdc constraints/merino_mac.shift.sdc constraints/merino_mac.ports.sdc constraints/merino_margins.sdc constraints/merino_period.sdc constraints/merino_drivers.sdc
MAC_BACKEND_TCL := $(FLOW_COMMON) $(MAC_FLOW)/settings.tcl
MAC_TILE_TIMING := $(SLICE_DIR)/merino_slice_slow.lib $(SLICE_DIR)/merino_slice_fast.lib $(SLICE_DIR)/merino_slice_arrival.txt
MAC_BACKEND_ENV := TILE_LEF=$(SLICE_DIR)/merino_slice.lef TILE_LIB_SLOW=$(SLICE_DIR)/merino_slice_slow.lib TILE_LIB_FAST=$(SLICE_DIR)/merino_slice_fast.lib TILE_ARRIVAL=$(SLICE_DIR)/merino_slice_arrival.txt SDC_DIR=constraints REPORT_DIR=$(MAC_DIR)/reports

.PHONY: mac-backend mac-timing mac-signoff mac-signoff-g1067 mac-timing-g1067

mac-backend: $(MAC_DIR)/final.gds

# scan chains of the control region

$(MAC_DIR)/scan_stitch.stamp: $(MAC_DIR)/place.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(MAC_FLOW)/scan_stitch.tcl

$(MAC_DIR)/scan_stitch.odb: $(MAC_DIR)/scan_stitch.stamp
	$(call run_stage,$(MAC_FLOW)/scan_stitch.tcl,$(MAC_DIR)/logs/scan_stitch.log,$(MAC_BACKEND_ENV) TILE_LIB=$(SLICE_DIR)/merino_slice_slow.lib INPUT_DB=$(MAC_DIR)/place.odb OUTPUT_DB=$@)

# clock trunk, trees and repair

$(MAC_DIR)/cts.stamp: $(MAC_DIR)/scan_stitch.odb $(MAC_TILE_TIMING) FORCE
	@$(STAMP) $@ $< $(MAC_TILE_TIMING) $(MAC_BACKEND_TCL) flow/scan_order.tcl $(MAC_FLOW)/cts.tcl tools/net_layers.tcl $(MAC_MODES_SDC)

$(MAC_DIR)/cts.odb: $(MAC_DIR)/cts.stamp
	$(call run_stage,$(MAC_FLOW)/cts.tcl,$(MAC_DIR)/logs/cts.log,$(MAC_BACKEND_ENV) INPUT_DB=$(MAC_DIR)/scan_stitch.odb OUTPUT_DB=$@)

# routing and fill

$(MAC_DIR)/route.stamp: $(MAC_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< $(MAC_TILE_TIMING) $(MAC_BACKEND_TCL) $(MAC_FLOW)/route.tcl $(MAC_MODES_SDC)

$(MAC_DIR)/final.odb $(MAC_DIR)/final.def $(MAC_DIR)/final.v &: $(MAC_DIR)/route.stamp
	$(call run_stage,$(MAC_FLOW)/route.tcl,$(MAC_DIR)/logs/route.log,$(MAC_BACKEND_ENV) INPUT_DB=$(MAC_DIR)/cts.odb OUTPUT_DB=$(MAC_DIR)/final.odb OUTPUT_DEF=$(MAC_DIR)/final.def OUTPUT_NETLIST=$(MAC_DIR)/final.v)

# GDS with the tile's and the cells' layouts

$(MAC_DIR)/gds.stamp: $(MAC_DIR)/final.def $(SLICE_DIR)/final.gds FORCE
	@$(STAMP) $@ $< $(SLICE_DIR)/final.gds $(SLICE_DIR)/merino_slice.lef $(MAC_FLOW)/gds.py

$(MAC_DIR)/final.gds: $(MAC_DIR)/gds.stamp
	@mkdir -p $(MAC_DIR)/gds
	@echo "layout: $(MAC_FLOW)/gds.py"
	@$(KLAYOUT) -zz -r $(MAC_FLOW)/gds.py -rd def_file=$(MAC_DIR)/final.def -rd tile_lef=$(SLICE_DIR)/merino_slice.lef \
	  -rd tile_gds=$(SLICE_DIR)/final.gds -rd work=$(MAC_DIR)/gds -rd output=$@ \
	  > $(MAC_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(MAC_DIR)/logs/gds.log; exit 1; }

# the tile's power at a grade, from the tile's own whole run at that grade;
# runs that leave out power and ir take none
NO_TILE_POWER := signoff/merino_mac.no_tile_power.toml

build/signoff/%.power.toml: build/signoff/%/report.json scripts/tile_power.py FORCE
	python3 scripts/tile_power.py $< $@

# sign-off of the block, timing alone or whole; the whole run needs the tile's own

mac-timing: $(MAC_DIR)/final.def
	$(SIGNOFF) run signoff/merino_mac.toml -D tile_power=$(NO_TILE_POWER) --only slack,electrical,clocks -j $(MAC_SIGNOFF_JOBS) --out build/signoff/mac_timing

mac-signoff: $(MAC_DIR)/final.gds build/signoff/merino_slice.power.toml
	$(SIGNOFF) run signoff/merino_mac.toml $(SIGNOFF_FLAGS) -j $(MAC_SIGNOFF_JOBS) --out build/signoff/merino_mac

# the same layout at the 1,066.7 MHz grade, after the tile's run at that grade
mac-signoff-g1067: $(MAC_DIR)/final.gds build/signoff/merino_slice_g1067.power.toml
	$(SIGNOFF) run signoff/merino_mac_g1067.toml $(SIGNOFF_FLAGS) -j $(MAC_SIGNOFF_JOBS) --out build/signoff/merino_mac_g1067

mac-timing-g1067: $(MAC_DIR)/final.def
	$(SIGNOFF) run signoff/merino_mac_g1067.toml -D tile_power=$(NO_TILE_POWER) --only slack,electrical,clocks -j $(MAC_SIGNOFF_JOBS) --out build/signoff/mac_timing_g1067
