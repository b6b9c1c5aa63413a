# bench of the block

ifndef SIM
include tools/tools.mk
endif

RTL_merino_mac ?= $(shell scripts/design_files.py design.json)

BENCH_DIR := build/bench
BENCH_TOP := merino_mac_tb
BENCH_FILES := tb/merino_model_pkg.sv tb/merino_tb_pkg.sv tb/merino_mac_tb.sv
BENCH_MODELS := $(BENCH_DIR)/cells.v
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

# runs and clock period as sign-off takes them
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ifeq ($(and $(BENCH_RUNS),$(BENCH_PERIOD)),)
$(error the design JSON gives no bench runs or no clock period)
endif

.PHONY: bench bench-sim

# the kit ships the clock gate's model only as its R cell, which is renamed here
$(BENCH_MODELS): scripts/scan_shift.py
	@mkdir -p $(BENCH_DIR)
	@scripts/scan_shift.py models $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

$(BENCH_BINARY): $(BENCH_MODELS) $(RTL_merino_mac) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $^ > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E "^%Error" $(BENCH_DIR)/build.log | head -n 20; echo "FAIL  the bench does not build"; exit 1; }

# each run in turn: $(call bench_runs,COMMAND,FOLDER), where COMMAND runs $$plusargs into $$log
bench_runs = status=0; \
  for run in $(BENCH_RUNS); do \
    log=$(2)/$${run\#+}.log; \
    plusargs="$${run//,/ } +period_ns=$(BENCH_PERIOD)"; \
    exit_code=0; \
    $(1) || exit_code=$$?; \
    if test $$exit_code -eq 0 && grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1 | grep -qx "BENCH PASS" \
      && ! grep -qE "^BENCH FAIL|%Error" $$log; then \
      echo "pass  $$run: $$(grep -E '^checked' $$log)"; \
    else \
      echo "FAIL  $$run, see $$log"; \
      status=1; \
    fi; \
  done; \
  exit $$status

bench: $(BENCH_BINARY)
	@$(call bench_runs,timeout 300 $(BENCH_BINARY) $$plusargs > $$log 2>&1,$(BENCH_DIR))

bench-sim: $(BENCH_MODELS) $(RTL_merino_mac) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/sim
	@$(call bench_runs,$(call simulate,$(BENCH_TOP),$^ $$plusargs,$$log) > /dev/null,$(BENCH_DIR)/sim)
