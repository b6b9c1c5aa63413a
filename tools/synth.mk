# slow corner libraries and cell views, LVT first
ASAP7 := $(FLOW_HOME)/platforms/asap7
SS_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))
CELL_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ICG_LIBERTY := $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# synthesis of a level: $(call synthesize,LEVEL,RTL_FILES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2)
