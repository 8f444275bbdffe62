# power of a signed-off layout by group, and its hold delay cells by cause, for the run records
HOLD_CAUSES := $(FIGURES)/hold_causes
HOLD_SESSIONS := $(foreach mode,func shift,$(foreach corner,FF SS,$(mode)-$(corner)))

.PHONY: power-groups hold-causes $(addprefix hold-causes-,$(HOLD_SESSIONS))

# the hold cells' power goes by cause once make hold-causes has run
power-groups:
	mkdir -p $(FIGURES)
	python3 checks/power_groups.py $(SIGNOFF_OUT) \
		$(if $(wildcard $(HOLD_CAUSES)/func-FF.tsv),--hold-causes $(HOLD_CAUSES)/func-FF.tsv) | tee $(FIGURES)/power_groups.txt

# $(call hold_run,name,variables)
hold_run = mkdir -p $(HOLD_CAUSES) && $(2) TECH_DIR=$(TECH_DIR) DESIGN=$(DESIGN) DEF=$(RESULTS)/6_final.def \
	FIGURES=$(HOLD_CAUSES)/$(1).txt openroad -exit -no_init -threads $(FIGURE_THREADS) flow/hold_causes.tcl 2>&1 \
	| tee $(HOLD_CAUSES)/$(1).log

# one timer session for each mode and corner, on sign-off's extraction
$(addprefix hold-causes-,$(HOLD_SESSIONS)): hold-causes-%:
	$(call hold_run,$*,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		SPEF=$(PARASITICS)/$(word 2,$(subst -, ,$*)).spef SDC=constraints/$(DESIGN)_$(word 1,$(subst -, ,$*)).sdc \
		TABLE=$(HOLD_CAUSES)/$*.tsv LIBERTY_COPIES=$(SIGNOFF_OUT)/liberty)

hold-causes: $(addprefix hold-causes-,$(HOLD_SESSIONS))
	$(call hold_run,summary,TABLES="$(foreach session,$(HOLD_SESSIONS),$(HOLD_CAUSES)/$(session).tsv)")
