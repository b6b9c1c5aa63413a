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
