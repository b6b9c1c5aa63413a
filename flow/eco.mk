# metal-only ECOs on a routed level, each from its change file eco/NAME/changes

ifndef PNR_RUN
include tools/tools.mk
PNR_RUN := $(PNR) -exit
endif
STAMP ?= sh scripts/stamp.sh
KLAYOUT ?= klayout
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
PYTHON ?= python3

ECO ?=
LEVEL ?= merino_slice
ECO_FLOW := flow/eco
ECO_DIR := build/eco/$(ECO)
ECO_BASE := build/$(LEVEL)

# The layers an ECO may change, wires and vias, from M1 up. In the tile, M4
# and M5 carry the edge pins and the clock tree. In the block, M4 and M5
# carry its own ports and the tiles' pins that its wires land on, M6 and M7
# the clock trunk, and M8 and M9 the grid.
ECO_LAYERS_merino_slice := M1-M3
ECO_LAYERS_merino_mac := M1-M3

# the grade that the base is built and signed off at
ECO_PERIOD := 937.5
ECO_GRADE_merino_slice := signoff/merino_slice_g1067.toml
ECO_GRADE_merino_mac := signoff/merino_mac_g1067.toml

ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_TECH_LEF := $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO_CELL_LEF := $(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_GDS := $(foreach vt,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_TILE := build/merino_slice
ECO_LEF_merino_slice := $(ECO_TECH_LEF) $(ECO_CELL_LEF)
ECO_LEF_merino_mac := $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(ECO_TILE)/merino_slice.lef
ECO_ENV_merino_slice :=
ECO_ENV_merino_mac := TILE_LEF=$(ECO_TILE)/merino_slice.lef TILE_LIB_SLOW=$(ECO_TILE)/merino_slice_slow.lib TILE_LIB_FAST=$(ECO_TILE)/merino_slice_fast.lib
ECO_TILE_INPUTS_merino_mac := $(ECO_TILE)/merino_slice.lef $(ECO_TILE)/merino_slice_slow.lib $(ECO_TILE)/merino_slice_fast.lib

ECO_SCRIPTS := $(wildcard $(ECO_FLOW)/*.tcl $(ECO_FLOW)/*.py) flow/common.tcl flow/$(LEVEL)/settings.tcl
ECO_SDC := $(wildcard constraints/$(LEVEL).*.sdc) constraints/merino_margins.sdc constraints/merino_period.sdc constraints/merino_drivers.sdc

.PHONY: eco eco-signoff eco-trial eco-arguments

eco-arguments:
	@test -n "$(ECO)" || { echo "make eco needs ECO=NAME, with a change file in eco/NAME/changes"; exit 1; }
	@test -f eco/$(ECO)/changes || { echo "no change file eco/$(ECO)/changes"; exit 1; }
	@test -n "$(ECO_LAYERS_$(LEVEL))" || { echo "LEVEL=$(LEVEL) is no level with an ECO layer range"; exit 1; }

# sign-off's parasitics of the routed base at the grade, which the timing
# before routing takes for the nets that an ECO leaves alone
ECO_PARASITICS := build/eco/$(LEVEL)_base

build/stamps/eco-base-%: FORCE
	@$(STAMP) $@ build/$*/final.def $(ECO_GRADE_$*) $(ECO_TILE_INPUTS_$*)

build/eco/%_base/parasitics/SS.spef: build/stamps/eco-base-%
	@mkdir -p build/eco
	$(SIGNOFF) run $(ECO_GRADE_$*) --only slack,electrical -j 4 --out build/eco/$*_base > build/eco/$*_base.log 2>&1 \
	  || { tail -n 20 build/eco/$*_base.log; exit 1; }
	test -f build/eco/$*_base/parasitics/FF.spef

# the stage: edits and timing, trim, route, splice, check and the database.
# The base's files are stamped, not made, so that an ECO never rebuilds the
# base it patches.
build/stamps/eco-$(ECO): $(ECO_PARASITICS)/parasitics/SS.spef FORCE
	@$(STAMP) $@ eco/$(ECO)/changes $(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_PARASITICS)/parasitics/SS.spef \
	  $(ECO_PARASITICS)/parasitics/FF.spef $(ECO_SCRIPTS) $(ECO_SDC) $(ECO_TILE_INPUTS_$(LEVEL)) flow/eco.mk

ECO_WORK := $(ECO_DIR)/work
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_RUN_ENV := LEVEL=$(LEVEL) $(ECO_ENV_$(LEVEL)) SDC_DIR=constraints REPORT_DIR=$(ECO_REPORTS) LEF_FILES="$(ECO_LEF_$(LEVEL))"

$(ECO_DIR)/final.def $(ECO_DIR)/final.odb $(ECO_DIR)/final.v &: build/stamps/eco-$(ECO) | eco-arguments
	@rm -rf $(ECO_DIR)
	@mkdir -p $(ECO_WORK) $(ECO_REPORTS) $(ECO_LOGS)
	@date +%s > $(ECO_WORK)/start
	$(call run_stage,$(ECO_FLOW)/apply.tcl,$(ECO_LOGS)/apply.log,$(ECO_RUN_ENV) INPUT_DB=$(ECO_BASE)/final.odb CHANGES=eco/$(ECO)/changes \
	  CORE_PERIOD=$(ECO_PERIOD) SPEF_SLOW=$(ECO_PARASITICS)/parasitics/SS.spef SPEF_FAST=$(ECO_PARASITICS)/parasitics/FF.spef \
	  OUTPUT_DEF=$(ECO_WORK)/patched.def NETS_FILE=$(ECO_WORK)/nets.txt DONT_TOUCH_FILE=$(ECO_WORK)/dont_touch.txt)
	@echo "layout: $(ECO_FLOW)/wiring.py trim"
	@$(PYTHON) $(ECO_FLOW)/wiring.py trim --tech-lef $(ECO_TECH_LEF) --nets $(ECO_WORK)/nets.txt \
	  $(ECO_WORK)/patched.def $(ECO_WORK)/trimmed.def > $(ECO_LOGS)/trim.log 2>&1 || { cat $(ECO_LOGS)/trim.log; exit 1; }
	$(call run_stage,$(ECO_FLOW)/route.tcl,$(ECO_LOGS)/route.log,$(ECO_RUN_ENV) INPUT_DEF=$(ECO_WORK)/trimmed.def \
	  NETS_FILE=$(ECO_WORK)/nets.txt ECO_LAYERS=$(ECO_LAYERS_$(LEVEL)) OUTPUT_DEF=$(ECO_WORK)/routed.def)
	@echo "layout: $(ECO_FLOW)/wiring.py splice and check"
	@$(PYTHON) $(ECO_FLOW)/wiring.py splice --nets $(ECO_WORK)/nets.txt --routed $(ECO_WORK)/routed.def \
	  $(ECO_WORK)/trimmed.def $(ECO_WORK)/final.def > $(ECO_LOGS)/splice.log 2>&1 || { cat $(ECO_LOGS)/splice.log; exit 1; }
	@$(PYTHON) $(ECO_FLOW)/wiring.py check --tech-lef $(ECO_TECH_LEF) --layers $(ECO_LAYERS_$(LEVEL)) \
	  --report $(ECO_REPORTS)/eco_layers.rpt $(ECO_BASE)/final.def $(ECO_WORK)/final.def > $(ECO_LOGS)/check.log 2>&1 \
	  || { cat $(ECO_LOGS)/check.log; exit 1; }
	$(call run_stage,$(ECO_FLOW)/finish.tcl,$(ECO_LOGS)/finish.log,$(ECO_RUN_ENV) INPUT_DEF=$(ECO_WORK)/final.def \
	  DONT_TOUCH_FILE=$(ECO_WORK)/dont_touch.txt OUTPUT_DB=$(ECO_DIR)/final.odb OUTPUT_NETLIST=$(ECO_DIR)/final.v)
	@cp $(ECO_WORK)/final.def $(ECO_DIR)/final.def
	@echo "stage time $$(( $$(date +%s) - $$(cat $(ECO_WORK)/start) )) s" >> $(ECO_REPORTS)/eco_layers.rpt
	@cat $(ECO_REPORTS)/eco_layers.rpt

# GDS, as each level's back end writes it
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def
	@echo "layout: flow/$(LEVEL)/gds.py"
ifeq ($(LEVEL),merino_mac)
	@mkdir -p $(ECO_DIR)/gds
	@$(KLAYOUT) -zz -r flow/merino_mac/gds.py -rd def_file=$< -rd tile_lef=$(ECO_TILE)/merino_slice.lef \
	  -rd tile_gds=$(ECO_TILE)/final.gds -rd work=$(ECO_DIR)/gds -rd output=$@ \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/gds.log; exit 1; }
else
	@$(KLAYOUT) -zz -r flow/merino_slice/gds.py -rd def_file=$< -rd top_cell=merino_slice \
	  -rd tech_file=$(ECO_PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(ECO_LEF_merino_slice)" -rd "cell_gds=$(ECO_CELL_GDS)" \
	  -rd out_file=$@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/gds.log; exit 1; }
endif

# the tile's views, one corner a session
ECO_VIEWS_merino_slice := $(ECO_DIR)/merino_slice.lef $(ECO_DIR)/merino_slice_slow.lib $(ECO_DIR)/merino_slice_typical.lib $(ECO_DIR)/merino_slice_fast.lib
ECO_VIEWS_ENV := INPUT_DB=$(ECO_DIR)/final.odb SDC_FILE=constraints/merino_slice.views.sdc

$(ECO_DIR)/merino_slice.lef $(ECO_DIR)/merino_slice_slow.lib &: $(ECO_DIR)/final.odb
	$(call run_stage,flow/merino_slice/views.tcl,$(ECO_LOGS)/views_slow.log,$(ECO_VIEWS_ENV) CORNER=slow \
	  OUTPUT_LEF=$(ECO_DIR)/merino_slice.lef OUTPUT_LIB=$(ECO_DIR)/merino_slice_slow.lib)

$(ECO_DIR)/merino_slice_typical.lib $(ECO_DIR)/merino_slice_fast.lib: $(ECO_DIR)/merino_slice_%.lib: $(ECO_DIR)/final.odb
	$(call run_stage,flow/merino_slice/views.tcl,$(ECO_LOGS)/views_$*.log,$(ECO_VIEWS_ENV) CORNER=$* OUTPUT_LIB=$@)

eco: eco-arguments $(ECO_DIR)/final.gds $(ECO_VIEWS_$(LEVEL))

eco-signoff: eco
	$(SIGNOFF) run signoff/$(LEVEL)_eco_$(ECO).toml $(SIGNOFF_FLAGS) -j 8 --out build/signoff/eco_$(ECO)

# both trials again from the change files, after the bases
eco-trial:
	$(MAKE) eco ECO=slice_trial LEVEL=merino_slice
	$(MAKE) eco ECO=mac_trial LEVEL=merino_mac
