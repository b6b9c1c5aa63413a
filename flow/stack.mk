# two copies of the block, the second abutted on the first's north edge,
# checked at their seam

KLAYOUT ?= klayout
MAC_DIR ?= build/merino_mac
SLICE_DIR ?= build/merino_slice
HANDOFF_MAC_DIR ?= $(MAC_DIR)
STACK_DIR ?= build/stack
SEAM_DIR ?= $(STACK_DIR)/seam

# eight rows on each side of the seam, and a thread or more for each of three deck runs
SEAM_MARGIN ?= 2.16
SEAM_THREADS ?= 4

.PHONY: stack-seam

stack-seam: $(HANDOFF_MAC_DIR)/final.gds $(HANDOFF_MAC_DIR)/final.def $(SLICE_DIR)/merino_slice.lef
	@mkdir -p $(SEAM_DIR)
	@echo "stack: flow/stack/seam.py"
	@echo "note  reads $^"
	@$(KLAYOUT) -b -r flow/stack/seam.py -rd block_gds=$(HANDOFF_MAC_DIR)/final.gds -rd block_def=$(HANDOFF_MAC_DIR)/final.def \
	  -rd tile_lef=$(SLICE_DIR)/merino_slice.lef -rd work=$(SEAM_DIR) -rd margin=$(SEAM_MARGIN) -rd threads=$(SEAM_THREADS) \
	  > $(SEAM_DIR)/seam.log 2>&1 \
	  || { grep -E '^(FAIL|Error|ERROR)' $(SEAM_DIR)/seam.log || tail -n 20 $(SEAM_DIR)/seam.log; exit 1; }
	@grep 'stack seam check' $(SEAM_DIR)/seam.log
