# Synthesis: gatesyn. Placement and routing: laypnr. Pictures: openroad, since laypnr draws none.
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad

# $(call synthesize,netlist)
synthesize = TECH_DIR=$(TECH_DIR) SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" \
	SYNTH_PARAMETERS="WALK_ENTRIES=$(WALK_ENTRIES)" SYNTH_SDC=constraints/$(DESIGN)_func.sdc \
	SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_COUNTS=$(REPORTS)/synth_counts.tsv \
	$(SYNTHESIS_TOOL) tools/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log

# $(call layout,script,stage)
layout = LAYOUT_HOOK=tools/layout.tcl TECH_DIR=$(TECH_DIR) DESIGN=$(DESIGN) RESULTS=$(RESULTS) REPORTS=$(REPORTS) STAGE=$(2) \
	NETLIST=$(RESULTS)/synth.v SYNC_LIST=$(RESULTS)/synth.v.sync SDC=constraints/$(DESIGN)_func.sdc THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -exit -no_init $(1) 2>&1 | tee $(LOGS)/$(2).log

# $(call layout_figure,script,log,variables), a script on a finished layout, outside the stages
layout_figure = LAYOUT_HOOK=tools/layout.tcl TECH_DIR=$(TECH_DIR) DESIGN=$(DESIGN) RESULTS=$(RESULTS) \
	SDC=constraints/$(DESIGN)_func.sdc $(3) $(LAYOUT_TOOL) -exit -no_init $(1) > $(2) 2>&1

# $(call picture,def,png)
picture = TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_TOOL) -gui -exit -no_init flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
