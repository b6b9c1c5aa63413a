SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# slow corner libraries and cell views, LVT first
ASAP7 := $(FLOW_HOME)/platforms/asap7
SS_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))
CELL_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ICG_LIBERTY := $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# synthesis of a level: $(call synthesize,LEVEL,RTL_FILES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2)

# proof of a level's synthesized netlist against its RTL: $(call prove,LEVEL,RTL_FILES)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder
comma := ,
space := $() $()
define prove
mkdir -p build/$(1)/equiv
$(SYNTH) ref --top $(1) --lib $(ICG_LIBERTY) -o build/$(1)/equiv/ref.v --findings build/$(1)/equiv/ref.findings $(2) 2>&1 | tee build/$(1)/equiv/ref.log
sed "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBERTY),'$(lib)'))|" tools/$(1).equiv.yaml > build/$(1)/equiv/job.yaml
cd $(realpath build) && $(EQUIV) --config $(1)/equiv/job.yaml 2>&1 | tee $(1)/equiv/equiv.log
endef

# proof of a level's placed netlist against its RTL, with scan_en held at 0: $(call prove_placed,LEVEL,RTL_FILES,NETLIST)
# eqcheck refuses open pins, so until the chains are stitched a copy of the netlist ties every open scan input
# to scan_in[0], which the RTL leaves unread, and the proof holds whatever the scan inputs carry
define prove_placed
mkdir -p build/$(1)/equiv_placed
$(SYNTH) ref --top $(1) --lib $(ICG_LIBERTY) -o build/$(1)/equiv_placed/ref.v --findings build/$(1)/equiv_placed/ref.findings $(2) 2>&1 | tee build/$(1)/equiv_placed/ref.log
awk '/^ SDF/ {open = 1; si = 0} open && /\.SI\(/ {si = 1} open && /\);$$/ {open = 0; if (!si) sub(/\);$$/, ",\n    .SI(scan_in[0]));")} {print}' $(3) > build/$(1)/equiv_placed/place.v
sed "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBERTY),'$(lib)'))|" tools/$(1).placed.equiv.yaml > build/$(1)/equiv_placed/job.yaml
cd $(realpath build) && $(EQUIV) --config $(1)/equiv_placed/job.yaml 2>&1 | tee $(1)/equiv_placed/equiv.log
endef

# every tool that the checks call must be on the path
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff verilator openroad klayout python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
