SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# the synthesis and equivalence recipes sit apart, so that their stages rerun only when they change
include tools/synth.mk
include tools/equiv.mk

# every tool that the checks call must be on the path
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff verilator openroad klayout python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done

# a bench in four states, netlists with their cells' delays and timing checks off: $(call simulate,TOP,FILES,LOG)
simulate = $(SIM) sim --threads 3 --build-threads 3 -nospecify --timescale 1ns/10ps --seed 1 --top $(1) $(2) 2>&1 | tee $(3)
