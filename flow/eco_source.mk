# sources of a functional ECO: the release's rtl/ and tb/ patched in copies,
# the patched design's JSON and its synthesis

ifndef synthesize
include tools/tools.mk
endif

ECO ?=
ECO_SOURCE := build/eco_src/$(ECO)
ECO_PATCHES := eco/$(ECO)/rtl.patch eco/$(ECO)/tb.patch
ECO_SOURCE_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(shell scripts/design_files.py design.json))
ECO_SOURCE_SDC = $(SDC_merino_mac)

.PHONY: eco-source eco-synth eco-source-arguments

eco-source-arguments:
	@test -n "$(ECO)" || { echo "make eco-source and eco-synth need ECO=NAME, with eco/NAME/rtl.patch and tb.patch"; exit 1; }
	@for file in $(ECO_PATCHES) eco/$(ECO)/design.json; do test -f $$file || { echo "no $$file"; exit 1; }; done
	@test -n "$(ECO_SOURCE_SDC)" || { echo "flow/eco_source.mk is included from the Makefile, which lists the block's constraints"; exit 1; }

# patched copies, made again when a release source, a patch or the base's JSON changes
$(ECO_SOURCE)/stamps/source: eco-source-arguments FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES) design.json scripts/eco_design.py

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/stamps/source
	rm -rf $@ $(ECO_SOURCE)/patched $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)/patched
	cp -R rtl tb $(ECO_SOURCE)/patched/
	patch -d $(ECO_SOURCE)/patched -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/eco/$(ECO)/rtl.patch
	patch -d $(ECO_SOURCE)/patched -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/eco/$(ECO)/tb.patch
	mv $(ECO_SOURCE)/patched/rtl $(ECO_SOURCE)/patched/tb $(ECO_SOURCE)/
	rmdir $(ECO_SOURCE)/patched
	scripts/eco_design.py design.json --rtl $(ECO_SOURCE)/rtl --tb $(ECO_SOURCE)/tb > $(ECO_SOURCE)/design.json.new
	scripts/eco_design.py design.json --rtl rtl --tb $(ECO_SOURCE)/tb > $(ECO_SOURCE)/release_rtl.json
	printf '%s\n' 'include = ["signoff/merino_mac.limits.toml", "signoff/merino_mac.common.toml"]' \
	  'design = "$(ECO_SOURCE)/release_rtl.json"' > $(ECO_SOURCE)/release_rtl.toml
	mv $@.new $@

# the committed JSON, which the ECO's sign-off reads, must be the one made here
eco-source: $(ECO_SOURCE)/design.json
	@diff -u eco/$(ECO)/design.json $< || { echo "eco/$(ECO)/design.json differs from $<, made from design.json"; exit 1; }
	@echo "patched sources in $(ECO_SOURCE)/rtl and $(ECO_SOURCE)/tb"

# synthesis of the patched RTL, stamped as the base's is
$(ECO_SOURCE)/stamps/synth: $(ECO_SOURCE)/design.json FORCE
	@scripts/stamp.sh $@ $(ECO_SOURCE_RTL) $(ECO_SOURCE_SDC) tools/synth.tcl tools/synth.mk $(SS_LIBERTY) $(CELL_LEF)

$(ECO_SOURCE)/synth.v: $(ECO_SOURCE)/stamps/synth
	SYNTH_OUT=$(ECO_SOURCE) $(call synthesize,merino_mac,$(ECO_SOURCE_RTL)) 2>&1 | tee $(ECO_SOURCE)/synth.log
	test -s $(ECO_SOURCE)/synth_registers.tsv

eco-synth: eco-source $(ECO_SOURCE)/synth.v

FORCE:
