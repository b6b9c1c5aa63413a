# pictures of the routed tile and block for the documents

PYTHON_EXE ?= python3
SLICE_DIR ?= build/merino_slice
MAC_DIR ?= build/merino_mac
PICTURE_DIR ?= build/pictures

PICTURE_SCRIPT := flow/pictures.py
PICTURE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call draw,KIND,DEF,LEF FILES,IMAGE,WIDTH)
define draw
	@mkdir -p $(PICTURE_DIR) $(dir $(4))
	@echo "picture: $(4)"
	@$(PYTHON_EXE) $(PICTURE_SCRIPT) $(1) --def $(2) --lef $(PICTURE_LEF) $(3) --image $(4) --width $(5) \
	  > $(PICTURE_DIR)/$(notdir $(basename $(4))).log 2>&1 \
	  || { tail -n 20 $(PICTURE_DIR)/$(notdir $(basename $(4))).log; exit 1; }
endef

.PHONY: pictures
pictures: doc/images/merino_mac_routed.png doc/images/merino_slice_units.png doc/images/merino_mac_clock_trunk.png

doc/images/merino_slice_units.png: $(SLICE_DIR)/final.def $(PICTURE_SCRIPT)
	$(call draw,tile,$<,,$@,1000)

doc/images/merino_mac_routed.png: $(MAC_DIR)/final.def $(SLICE_DIR)/merino_slice.lef $(PICTURE_SCRIPT)
	$(call draw,block,$<,$(SLICE_DIR)/merino_slice.lef,$@,1100)

doc/images/merino_mac_clock_trunk.png: $(MAC_DIR)/final.def $(SLICE_DIR)/merino_slice.lef $(PICTURE_SCRIPT)
	$(call draw,clock,$<,$(SLICE_DIR)/merino_slice.lef,$@,1100)
