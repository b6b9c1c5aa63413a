# checks of the targets that sign-off does not measure

ifndef SIM
include tools/tools.mk
endif
PNR_RUN ?= $(PNR) -exit

CHECKS_DIR ?= build/checks
CELL_MODELS := $(CHECKS_DIR)/cells.v

.PHONY: flat-timing clock-insertion slvt-share scan-shift fourstate unit-cells

# both levels as a whole sign-off run leaves them, else as placed with estimated wires
SIGNOFF_OUT ?= build/signoff
MAC_RUN ?= $(SIGNOFF_OUT)/merino_mac
SLICE_RUN ?= $(SIGNOFF_OUT)/merino_slice
run_of = $(if $(filter merino_mac,$(1)),$(MAC_RUN),$(SLICE_RUN))
FINAL_FILES := $(foreach level,merino_mac merino_slice,$(call run_of,$(level))/layout/final.v $(foreach corner,SS FF,$(call run_of,$(level))/parasitics/$(corner).spef))

# the runs that flat-timing-900 reads; the base's default runs are at 1111 ps already
MAC_RUN_900 ?= $(MAC_RUN)
SLICE_RUN_900 ?= $(SLICE_RUN)

# the routed block that the scan report, the spare list and the hand-off
# judge, and the change file of a metal revision of it
HANDOFF_MAC_DIR ?= build/merino_mac
METAL_CHANGES ?=

# make signoff sets REQUIRE_FINAL, so that a failed whole run is never
# followed by checks on the placed netlists
ifneq ($(or $(wildcard $(FINAL_FILES)),$(REQUIRE_FINAL)),)
CHECK_STAGE := final
BLOCK_NETLIST := $(MAC_RUN)/layout/final.v
TILE_NETLIST := $(SLICE_RUN)/layout/final.v
parasitics = $(call run_of,$(1))/parasitics/$(2).spef

$(FINAL_FILES):
	@echo "FAIL  $@ is missing: the whole sign-off of both levels has not left its final files"
	@exit 1
else
CHECK_STAGE := placed
BLOCK_NETLIST := $(CHECKS_DIR)/placed/merino_mac.v
TILE_NETLIST := $(CHECKS_DIR)/placed/merino_slice.v
parasitics = $(CHECKS_DIR)/placed/$(1).spef
endif

PARASITICS := $(foreach level,merino_mac merino_slice,$(foreach corner,SS FF,$(call parasitics,$(level),$(corner))))

# the kit has one set of wire rules, so one estimate serves both corners
$(CHECKS_DIR)/placed/%.v $(CHECKS_DIR)/placed/%.spef &: build/%/place.odb scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_DIR)/placed
	@PLACED_DB=$< NETLIST=$(CHECKS_DIR)/placed/$*.v SPEF=$(CHECKS_DIR)/placed/$*.spef \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/placed/$*.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/placed/$*.log; exit 1; }

# a check passes only on its own pass line and a zero exit
define verdict
{ grep -hE "^(pass|FAIL|note)|^Error|ERROR|$(2)" $(1) || true; grep -q "$(2)" $(1) || { grep -q "^FAIL" $(1) || echo "FAIL  no verdict in $(1)"; false; }; }
endef

# flat timing at SS and FF in both modes, a session each; the fast sessions
# also give the tile inputs' earliest arrivals against the tile's budgets
flat-timing: $(BLOCK_NETLIST) $(TILE_NETLIST) $(PARASITICS)
	@mkdir -p $(CHECKS_DIR)/flat
	@echo "note  reads $(BLOCK_NETLIST) $(TILE_NETLIST) $(PARASITICS)"
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    inputs=$(if $(filter final,$(CHECK_STAGE)),$$([ $$corner = SS ] || echo $(CHECKS_DIR)/flat/inputs_$$mode.tsv)); \
	    env $${inputs:+BUDGETS=$$inputs} CORNER=$$corner MODE=$$mode STAGE=$(CHECK_STAGE) SDC=constraints/merino_mac.$$mode.sdc \
	    REPORT=$(CHECKS_DIR)/flat/$${mode}_$$corner.rpt BLOCK_NETLIST=$(BLOCK_NETLIST) BLOCK_SPEF=$(call parasitics,merino_mac,$$corner) \
	    TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(call parasitics,merino_slice,$$corner) \
	      $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    $(call verdict,$(CHECKS_DIR)/flat/$${mode}_$$corner.log,^flat timing at $$corner in $$mode: passed) || status=1; \
	  done; \
	done; \
	$(if $(filter final,$(CHECK_STAGE)),scripts/input_budgets.py $(CHECKS_DIR)/flat/inputs_func.tsv $(CHECKS_DIR)/flat/inputs_shift.tsv || status=1;) \
	exit $$status

# the same flat timing at the 900 MHz mission's period, beside the faster
# grade's 937.5 ps that the constraints take by default
.PHONY: flat-timing-900
flat-timing-900:
	@env CORE_PERIOD=1111 $(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(CHECKS_DIR)/900mhz MAC_RUN=$(MAC_RUN_900) SLICE_RUN=$(SLICE_RUN_900)

# clock insertion and skew over both levels, and the trunk and a tile's tree each at its level
clock_inputs = BLOCK_NETLIST=$(BLOCK_NETLIST) BLOCK_SPEF=$(call parasitics,merino_mac,SS) BLOCK_SDC=constraints/merino_mac.func.sdc \
  TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(call parasitics,merino_slice,SS) TILE_SDC=constraints/merino_slice.func.sdc \
  TILE_LIBERTY=build/merino_slice/merino_slice_slow.lib

clock-insertion: $(BLOCK_NETLIST) $(TILE_NETLIST) $(PARASITICS) build/merino_slice/merino_slice_slow.lib
	@mkdir -p $(CHECKS_DIR)/clock
	@echo "note  reads $(BLOCK_NETLIST) $(TILE_NETLIST) $(call parasitics,merino_mac,SS) $(call parasitics,merino_slice,SS) build/merino_slice/merino_slice_slow.lib"
	@status=0; \
	for level in tile block flat; do \
	  LEVEL=$$level $(clock_inputs) $(PNR_RUN) scripts/clock_insertion.tcl > $(CHECKS_DIR)/clock/$$level.log 2>&1 || status=1; \
	  $(call verdict,$(CHECKS_DIR)/clock/$$level.log,^clock insertion at the $$level level: passed) || status=1; \
	done; \
	exit $$status

# the flat figures at FF for the integration notes, in a session of their own;
# the limits hold at SS
.PHONY: clock-insertion-ff
clock-insertion-ff: $(BLOCK_NETLIST) $(TILE_NETLIST) $(PARASITICS) build/merino_slice/merino_slice_fast.lib
	@mkdir -p $(CHECKS_DIR)/clock
	@echo "note  reads $(BLOCK_NETLIST) $(TILE_NETLIST) $(call parasitics,merino_mac,FF) $(call parasitics,merino_slice,FF) build/merino_slice/merino_slice_fast.lib"
	@LEVEL=flat CORNER=FF BLOCK_NETLIST=$(BLOCK_NETLIST) BLOCK_SPEF=$(call parasitics,merino_mac,FF) BLOCK_SDC=constraints/merino_mac.func.sdc \
	  TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(call parasitics,merino_slice,FF) TILE_SDC=constraints/merino_slice.func.sdc \
	  TILE_LIBERTY=build/merino_slice/merino_slice_fast.lib $(PNR_RUN) scripts/clock_insertion.tcl > $(CHECKS_DIR)/clock/flat_ff.log 2>&1; \
	  status=$$?; \
	  $(call verdict,$(CHECKS_DIR)/clock/flat_ff.log,^clock figures at the flat level at FF: measured) && exit $$status

# SLVT share over the block and sixteen tiles
slvt-share: $(BLOCK_NETLIST) $(TILE_NETLIST)
	@echo "note  reads $(CHECK_STAGE) netlists $(BLOCK_NETLIST) and $(TILE_NETLIST)"
	@scripts/slvt_share.py $(BLOCK_NETLIST) $(TILE_NETLIST)

# the kit's cell models under every flavor's names, for the simulations
$(CELL_MODELS): scripts/scan_shift.py
	@scripts/scan_shift.py models $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# a pattern shifted through every chain at 100 MHz on the netlists of both levels
scan-shift: $(CELL_MODELS) $(BLOCK_NETLIST) $(TILE_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "note  reads $(CHECK_STAGE) netlists $(BLOCK_NETLIST) and $(TILE_NETLIST)"
	@scripts/scan_shift.py chains $(BLOCK_NETLIST) $(TILE_NETLIST) $(CELL_MODELS) $(CHECKS_DIR)/scan/chains.hex
	@status=0; \
	$(call simulate,scan_shift,$(CELL_MODELS) $(TILE_NETLIST) $(BLOCK_NETLIST) scripts/scan_shift.sv +chains=$(CHECKS_DIR)/scan/chains.hex,$(CHECKS_DIR)/scan/shift.log) > /dev/null || status=1; \
	$(call verdict,$(CHECKS_DIR)/scan/shift.log,^scan shift passed) && exit $$status

# no control output unknown after reset, on the RTL that a design JSON lists
FOURSTATE_DESIGN ?= design.json

fourstate: $(CELL_MODELS) $(FOURSTATE_DESIGN)
	@mkdir -p $(CHECKS_DIR)
	@files=$$(scripts/design_files.py $(FOURSTATE_DESIGN)); \
	test -n "$$files" || { echo "FAIL  $(FOURSTATE_DESIGN) lists no RTL"; exit 1; }; \
	echo "note  reads $(FOURSTATE_DESIGN): $$files"; \
	status=0; \
	$(call simulate,merino_mac_fourstate_tb,$(CELL_MODELS) $$files tests/fourstate/merino_mac_fourstate_tb.sv,$(CHECKS_DIR)/fourstate.log) > /dev/null || status=1; \
	$(call verdict,$(CHECKS_DIR)/fourstate.log,^four-state check passed) && exit $$status

# cells of each unit at synthesis, as the plan's size table gives them
unit-cells: build/merino_slice/synth.v build/merino_mac/synth.v build/merino_slice/final.v build/merino_mac/final.v build/merino_slice/merino_slice.lef
	@scripts/unit_cells.py

# scan chains of both routed levels: one clock a chain, equal lengths, the
# stages of each synchronizer in order, links across leaf nets, the hold
# buffers by the paths they sit on and the scan coverage. A metal revision's
# spare flip-flops in use count as functional flip-flops off the chains.
.PHONY: scan-report
scan-report: build/merino_slice/final.odb $(HANDOFF_MAC_DIR)/final.odb build/merino_slice/merino_slice.lef $(METAL_CHANGES)
	@mkdir -p $(CHECKS_DIR)/scan
	@status=0; \
	for level in merino_slice merino_mac; do \
	  if [ $$level = merino_mac ]; then \
	    inputs="DB=$(HANDOFF_MAC_DIR)/final.odb CHANGES=$(METAL_CHANGES) TILE_REPORT=$(CHECKS_DIR)/scan/merino_slice.rpt"; \
	  else \
	    inputs="DB=build/merino_slice/final.odb HOLD_BUFFER_LIMIT=250"; \
	  fi; \
	  env $$inputs LEVEL=$$level TILE_LEF=build/merino_slice/merino_slice.lef REPORT=$(CHECKS_DIR)/scan/$$level.rpt \
	    $(PNR_RUN) scripts/scan_report.tcl > $(CHECKS_DIR)/scan/$$level.log 2>&1 || status=1; \
	  $(call verdict,$(CHECKS_DIR)/scan/$$level.log,^scan report: ) || status=1; \
	  grep -h "^hold buffers\|^links\|^longest\|^synchronizers\|^spare flip-flops\|^used flip-flop\|^functional\|^scan coverage" $(CHECKS_DIR)/scan/$$level.rpt || true; \
	done; \
	exit $$status

# spare cells of both routed levels against their placement, written out
# as the hand-off lists
HANDOFF_DIR ?= build/handoff

# The placement is always the base's, since a metal revision moves no cell.
.PHONY: spare-list
spare-list: build/merino_slice/place.def build/merino_slice/final.def build/merino_mac/place.def $(HANDOFF_MAC_DIR)/final.def build/merino_slice/merino_slice.lef $(METAL_CHANGES)
	@mkdir -p $(CHECKS_DIR)/spares
	@status=0; \
	for level in merino_slice merino_mac; do \
	  if [ $$level = merino_mac ]; then \
	    final=$(HANDOFF_MAC_DIR)/final.def; \
	    options="--tile-lef build/merino_slice/merino_slice.lef $(if $(METAL_CHANGES),--changes $(METAL_CHANGES))"; \
	  else \
	    final=build/merino_slice/final.def; \
	    options=""; \
	  fi; \
	  scripts/spare_list.py $$level build/$$level/place.def $$final $(HANDOFF_DIR)/$$level.spares.csv \
	    --placed-list build/$$level/reports/spares_placed.txt $$options > $(CHECKS_DIR)/spares/$$level.log 2>&1 || status=1; \
	  $(call verdict,$(CHECKS_DIR)/spares/$$level.log,^spare list of $$level: ) || status=1; \
	done; \
	exit $$status

# the flow's estimates against sign-off's extraction, endpoint by endpoint,
# on the routed levels of the last whole runs; the repair margins in each
# level's settings come from this table (make -j3 correlation)
CORRELATION_DIR := $(CHECKS_DIR)/correlation
CORRELATION_RUNS := $(foreach level,merino_slice merino_mac,$(foreach run,FF.func.placement FF.shift.placement SS.func.placement FF.func.global_routing FF.shift.global_routing SS.func.global_routing,$(CORRELATION_DIR)/$(level).$(run).tsv))
correlation_word = $(word $(1),$(subst ., ,$(notdir $(basename $(2)))))

.PHONY: correlation
correlation: $(CORRELATION_RUNS)
	@scripts/correlation.py $^ | tee $(CORRELATION_DIR)/table.txt

$(CORRELATION_DIR)/%.tsv: scripts/correlation.tcl build/merino_slice/merino_slice_slow.lib build/merino_slice/merino_slice_fast.lib FORCE
	@mkdir -p $(CORRELATION_DIR)
	@level=$(call correlation_word,1,$@); corner=$(call correlation_word,2,$@); mode=$(call correlation_word,3,$@); \
	LEVEL=$$level CORNER=$$corner MODE=$$mode ESTIMATE=$(call correlation_word,4,$@) DB=build/$$level/final.odb \
	SIGNOFF_DB=$(SIGNOFF_OUT)/$$level/layout/final.odb SIGNOFF_LIBERTY=$(SIGNOFF_OUT)/$$level/liberty \
	SPEF=$(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef SDC=constraints/$$level.$$mode.sdc \
	TILE_LIB=build/merino_slice/merino_slice_$$([ $$corner = SS ] && echo slow || echo fast).lib OUT=$@ \
	  $(PNR_RUN) scripts/correlation.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }

# worst setup path of each class at SS, on the databases of a stage of both
# levels (PATH_STAGE = place, cts or final), the block on the tile's views
PATH_STAGE ?= cts
.PHONY: path-classes
path-classes: build/merino_slice/$(PATH_STAGE).odb build/merino_mac/$(PATH_STAGE).odb build/merino_slice/merino_slice_slow.lib build/merino_slice/merino_slice_fast.lib
	@mkdir -p $(CHECKS_DIR)/paths
	@status=0; \
	for level in merino_slice merino_mac; do \
	  env LEVEL=$$level DB=build/$$level/$(PATH_STAGE).odb REPORT=$(CHECKS_DIR)/paths/$${level}_$(PATH_STAGE).txt SDC_DIR=constraints \
	    TREE=$(if $(filter place,$(PATH_STAGE)),0,1) TILE_LIB_SLOW=build/merino_slice/merino_slice_slow.lib TILE_LIB_FAST=build/merino_slice/merino_slice_fast.lib \
	    $(PNR_RUN) scripts/path_classes.tcl > $(CHECKS_DIR)/paths/$${level}_$(PATH_STAGE).log 2>&1 || status=1; \
	  grep -E '^FAIL' $(CHECKS_DIR)/paths/$${level}_$(PATH_STAGE).log || cat $(CHECKS_DIR)/paths/$${level}_$(PATH_STAGE).txt; \
	done; \
	exit $$status
