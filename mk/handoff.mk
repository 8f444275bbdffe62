# hand-off views of the final layout, each read back by a tool other than its writer
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
# the speed grade whose constraints the views carry, by default the one that the layout is built for;
# another grade's views go to a folder of their own
HANDOFF_GRADE ?= $(BUILD_GRADE)
HANDOFF ?= $(RESULTS)/handoff$(if $(filter $(BUILD_GRADE),$(HANDOFF_GRADE)),,-$(HANDOFF_GRADE))
handoff_period = $(core_period_$(HANDOFF_GRADE))
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_LAYOUT := $(RESULTS)/6_final.def
HANDOFF_FLOW := $(TECH_DIR)/kit.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/stream.txt $(TECH_DIR)/slow_libs.f \
	flow/tech.tcl flow/cells.tcl flow/margins.tcl tech/$(DESIGN)_layer_rc.tcl
# Each model is held to the flat netlist on its own check, within this bound and never optimistic.
# Its arcs come from the netlist's own slacks, and made this much more pessimistic, because a top's
# drivers see its lumped pin capacitance (up to 8.1 ps optimistic without, at SS).
HANDOFF_MODEL_TOLERANCE ?= 40
HANDOFF_MODEL_MARGIN ?= 10

handoff_views := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_readbacks := $(addprefix $(HANDOFF_WORK)/readback_,layout.txt netlist.txt \
	$(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner).txt $(foreach mode,$(HANDOFF_MODES),timing_$(mode)_$(corner).txt)))
handoff_flow := $(addprefix $(HANDOFF)/flow/,$(notdir $(HANDOFF_FLOW)))

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF)/readback.txt $(handoff_flow)

$(HANDOFF)/readback.txt: $(handoff_views) $(handoff_readbacks)
	cat $(handoff_readbacks) > $@
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF), each read back"

# $(call handoff_run,tool and script,log,variables)
handoff_run = @echo "handoff: $(2)" && mkdir -p $(HANDOFF_WORK) && $(3) IRU_CORE_PERIOD=$(handoff_period) TECH_DIR=$(TECH_DIR) DESIGN=$(DESIGN) \
	HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 && test -s $@ \
	|| { tail -20 $(HANDOFF_WORK)/$(2).log; echo "handoff: $(2) failed, see $(HANDOFF_WORK)/$(2).log"; exit 1; }
openroad_run = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
sta_run = sta -no_splash -threads $(HANDOFF_THREADS) -exit

# layout, as sign-off reads it
$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract and both netlists, from the final DEF
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v &: $(HANDOFF_LAYOUT) flow/handoff/layout.tcl \
		flow/$(DESIGN)/settings.tcl $(TECH_DIR)/kit.tcl
	$(call handoff_run,$(openroad_run) flow/handoff/layout.tcl,layout,DEF=$<)

# Sign-off's extraction, taken only where sign-off read this very DEF.
$(HANDOFF)/$(DESIGN)_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef $(HANDOFF_LAYOUT)
	@cmp -s $(SIGNOFF_OUT)/layout/final.def $(HANDOFF_LAYOUT) || \
		{ echo "handoff: $(SIGNOFF_OUT) was not extracted from $(HANDOFF_LAYOUT); run sign-off on it first"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_%_$(corner).tcl) \
		$(HANDOFF_LAYOUT) flow/handoff/sdc.tcl
	IRU_CORE_PERIOD=$(handoff_period) tclsh flow/handoff/sdc.tcl $< $@ $(HANDOFF_LAYOUT) $$(sha256sum $(HANDOFF_LAYOUT) | cut -d' ' -f1) \
		$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/arrival_$*_$(corner).tcl)

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN)_func.sdc \
		flow/handoff/liberty.tcl flow/handoff/arcs.tcl flow/handoff/ports.tcl flow/handoff/design.tcl
	$(call handoff_run,$(openroad_run) flow/handoff/liberty.tcl,liberty_$*, \
		CORNER=$* NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$*.spef SDC=$(HANDOFF)/$(DESIGN)_func.sdc \
		MARGIN=$(HANDOFF_MODEL_MARGIN) LIBERTY=$@)

# the flow library: kit set-up, cell lists, layer RC and stage margins
$(handoff_flow) &: $(HANDOFF_FLOW)
	@mkdir -p $(HANDOFF)/flow
	cp $(HANDOFF_FLOW) $(HANDOFF)/flow/

# Each port delay of the committed constraints counts from a register's clock pin of the built tree. The
# reference run times every port with them and records that pin's arrivals, which the hand-off constraints
# write out. Read back with the hand-off netlist and extraction, those must give every slack again.
define handoff_timing
$(HANDOFF_WORK)/reference_$(1)_$(2).tsv $(HANDOFF_WORK)/arrival_$(1)_$(2).tcl &: $(RESULTS)/6_final.v \
		$(HANDOFF)/$(DESIGN)_$(2).spef $(wildcard constraints/*.sdc) flow/handoff/timing.tcl flow/handoff/ports.tcl flow/handoff/design.tcl
	$$(call handoff_run,$$(openroad_run) flow/handoff/timing.tcl,reference_$(1)_$(2),CORNER=$(2) \
		NETLIST=$(RESULTS)/6_final.v SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef SDC=constraints/$(DESIGN)_$(1).sdc \
		SLACKS=$(HANDOFF_WORK)/reference_$(1)_$(2).tsv ARRIVALS=$(HANDOFF_WORK)/arrival_$(1)_$(2).tcl)

$(HANDOFF_WORK)/readback_timing_$(1)_$(2).txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_$(2).spef \
		$(HANDOFF)/$(DESIGN)_$(1).sdc $(HANDOFF_WORK)/reference_$(1)_$(2).tsv flow/handoff/timing.tcl flow/handoff/ports.tcl flow/handoff/design.tcl
	$$(call handoff_run,$$(sta_run) flow/handoff/timing.tcl,readback_timing_$(1)_$(2),CORNER=$(2) \
		NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef SDC=$(HANDOFF)/$(DESIGN)_$(1).sdc \
		SLACKS=$(HANDOFF_WORK)/readback_timing_$(1)_$(2).tsv REFERENCE=$(HANDOFF_WORK)/reference_$(1)_$(2).tsv RESULT=$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# read-backs: each writes its result only when it passed

$(HANDOFF_WORK)/readback_layout.txt: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds flow/handoff/layout_readback.py \
		flow/$(DESIGN)/settings.tcl
	$(call handoff_run,klayout -zz -r flow/handoff/layout_readback.py -rd design=$(DESIGN) -rd lef=$< \
		-rd gds=$(HANDOFF)/$(DESIGN).gds -rd stream=$(TECH_DIR)/stream.txt -rd settings=flow/$(DESIGN)/settings.tcl \
		-rd result=$@,readback_layout)

$(HANDOFF_WORK)/readback_netlist.txt: $(HANDOFF)/$(DESIGN)_physical.v $(HANDOFF_LAYOUT) flow/handoff/netlist.tcl
	$(call handoff_run,$(sta_run) flow/handoff/netlist.tcl,readback_netlist, \
		NETLIST=$< COMPONENTS=$$(grep -m1 '^COMPONENTS ' $(HANDOFF_LAYOUT) | cut -d' ' -f2) RESULT=$@)

# the model, as the one instance of a top, must time every port on its own check near the flat netlist
$(HANDOFF_WORK)/readback_liberty_%.txt: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func.sdc \
		$(HANDOFF_WORK)/reference_func_%.tsv flow/handoff/timing.tcl flow/handoff/ports.tcl flow/handoff/design.tcl
	$(call handoff_run,$(sta_run) flow/handoff/timing.tcl,readback_liberty_$*, \
		CORNER=$* MODEL=$< NETLIST=$(HANDOFF)/$(DESIGN).v SDC=$(HANDOFF)/$(DESIGN)_func.sdc \
		SLACKS=$(HANDOFF_WORK)/readback_liberty_$*.tsv REFERENCE=$(HANDOFF_WORK)/reference_func_$*.tsv \
		TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) RESULT=$@)

# each read-back must fail on a broken view
handoff-selftest:
	checks/handoff_selftest.sh $(HANDOFF) RESULTS=$(RESULTS) SIGNOFF_OUT=$(SIGNOFF_OUT) TECH_DIR=$(TECH_DIR)
