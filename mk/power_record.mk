# power of a signed-off layout by group, and its hold delay cells by cause, for the run records
HOLD_CAUSES := $(FIGURES)/hold_causes
HOLD_SESSIONS := $(foreach mode,func shift,$(foreach corner,FF SS,$(mode)-$(corner)))
HOLD_TABLES := $(foreach session,$(HOLD_SESSIONS),$(HOLD_CAUSES)/$(session).tsv)

# The tables time the DEF that sign-off read, so that they name the same cells as its power report.
HOLD_DEF ?= $(SIGNOFF_OUT)/layout/final.def

.PHONY: power-groups hold-causes $(addprefix hold-causes-,$(HOLD_SESSIONS))

power-groups: $(HOLD_CAUSES)/func-FF.tsv
	mkdir -p $(FIGURES)
	python3 checks/power_groups.py $(SIGNOFF_OUT) --hold-causes $< | tee $(FIGURES)/power_groups.txt

# $(call hold_run,name,variables)
hold_run = mkdir -p $(HOLD_CAUSES) && $(2) TECH_DIR=$(TECH_DIR) DESIGN=$(DESIGN) DEF=$(HOLD_DEF) \
	FIGURES=$(HOLD_CAUSES)/$(1).txt openroad -exit -no_init -threads $(FIGURE_THREADS) flow/hold_causes.tcl 2>&1 \
	| tee $(HOLD_CAUSES)/$(1).log

# A table is made again when the checksum of its inputs or the core period changes, whatever the dates,
# and so is a table that differs from the one its last session wrote. The layout and sign-off's output
# are read, not made, so that a table never starts the flow or sign-off.
hold_mode = $(word 1,$(subst -, ,$(1)))
hold_corner = $(word 2,$(subst -, ,$(1)))
hold_inputs = $(HOLD_DEF) $(PARASITICS)/$(call hold_corner,$(1)).spef $(sort $(wildcard constraints/*.sdc)) \
	flow/hold_causes.tcl flow/margins.tcl checks/verdict.tcl $(TECH_DIR)/kit.tcl

$(HOLD_CAUSES)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(call hold_inputs,$*) $$(find $(SIGNOFF_OUT)/liberty -name '*.lib*' | sort); \
		echo 'core_period=$(IRU_CORE_PERIOD)'; } > $@.new
	@sha256sum --status -c $(@:.sum=.tsv.sha256) 2>/dev/null || rm -f $@
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one timer session for each mode and corner, on sign-off's extraction
$(HOLD_TABLES): $(HOLD_CAUSES)/%.tsv: $(HOLD_CAUSES)/%.sum
	$(call hold_run,$*,MODE=$(call hold_mode,$*) CORNER=$(call hold_corner,$*) SPEF=$(PARASITICS)/$(call hold_corner,$*).spef \
		SDC=constraints/$(DESIGN)_$(call hold_mode,$*).sdc TABLE=$@ LIBERTY_COPIES=$(SIGNOFF_OUT)/liberty)
	sha256sum $@ > $@.sha256

$(addprefix hold-causes-,$(HOLD_SESSIONS)): hold-causes-%: $(HOLD_CAUSES)/%.tsv

hold-causes: $(HOLD_TABLES)
	$(call hold_run,summary,TABLES="$(HOLD_TABLES)")
