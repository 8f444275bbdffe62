# the project's own layout figures, after sign-off: layer RC fit, correlation, SLVT share,
# starting utilization and clock-path slew; each writes $(FIGURES)/NAME.txt and fails on a miss
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
PARASITICS := $(SIGNOFF_OUT)/parasitics
FIGURES := build/figures
LAYER_RC := tech/$(DESIGN)_layer_rc.tcl
FIGURE_THREADS := 4

.PHONY: layout-figures rc-fit grt-estimate correlation slvt-share utilization clock-slew layer-rc layout-figures-selftest
layout-figures: rc-fit correlation slvt-share utilization clock-slew

# $(call figure_run,script,name,variables)
figure_run = mkdir -p $(FIGURES) && $(3) TECH_DIR=$(TECH_DIR) DESIGN=$(DESIGN) FIGURES=$(FIGURES)/$(2).txt \
	openroad -exit -no_init -threads $(FIGURE_THREADS) checks/$(1).tcl 2>&1 | tee $(FIGURES)/$(2).log

rc_fit_inputs = DEF=$(RESULTS)/6_final.def SPEF=$(PARASITICS)/SS.spef ESTIMATE=$(ESTIMATE) TABLE=$(LAYER_RC) \
	FIT=$(FIGURES)/layer_rc.tcl

# fails when the committed table is more than 2% from a fresh fit on the layout that it built
rc-fit: grt-estimate
	$(call figure_run,rc_fit,rc_fit,$(rc_fit_inputs))

# writes the committed table again from a fresh fit
layer-rc: grt-estimate
	$(call figure_run,rc_fit,rc_fit,$(rc_fit_inputs)) || true
	test -s $(FIGURES)/layer_rc.tcl
	cp $(FIGURES)/layer_rc.tcl $(LAYER_RC)

# One round towards a table that fits the layout that it builds: refit on the last layout, rebuild,
# extract as sign-off does and judge the drift. Rounds go on until rc-fit passes; commit the table then.
.PHONY: layer-rc-round
layer-rc-round: layer-rc
	$(MAKE) gds
	$(call signoff_cmd,$(SIGNOFF_GRADE)) --only parasitics -D results=$(RESULTS) --out $(SIGNOFF_OUT)
	$(MAKE) rc-fit

# the global-route stage's routes and estimate of the final netlist, made by the router
ESTIMATE := $(FIGURES)/estimate
grt-estimate:
	mkdir -p $(ESTIMATE)
	$(call layout_figure,tools/grt_estimate.tcl,$(ESTIMATE)/grt_estimate.log,ESTIMATE=$(ESTIMATE) THREADS=$(FIGURE_THREADS))

correlation: grt-estimate
	$(call figure_run,correlation,correlation,DEF=$(RESULTS)/6_final.def SPEF=$(PARASITICS)/SS.spef \
		SDC=constraints/$(DESIGN)_func.sdc ESTIMATE=$(ESTIMATE) ENDPOINTS=$(FIGURES)/correlation_endpoints.tsv)

slvt-share:
	$(call figure_run,slvt_share,slvt_share,DEF=$(RESULTS)/6_final.def)

utilization:
	$(call figure_run,utilization,utilization,NETLIST=$(RESULTS)/synth.v DEF=$(RESULTS)/2_floorplan.def)

# each corner with each mode, one timer session apiece
CLOCK_SLEW_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,clock-slew-$(mode)-$(corner)))
.PHONY: $(CLOCK_SLEW_RUNS)
clock-slew: $(CLOCK_SLEW_RUNS)
$(CLOCK_SLEW_RUNS): clock-slew-%:
	mkdir -p $(FIGURES)
	TECH_DIR=$(TECH_DIR) DESIGN=$(DESIGN) NETLIST=$(RESULTS)/6_final.v MODE=$(word 1,$(subst -, ,$*)) \
		CORNER=$(word 2,$(subst -, ,$*)) SPEF=$(PARASITICS)/$(word 2,$(subst -, ,$*)).spef \
		SDC=constraints/$(DESIGN)_$(word 1,$(subst -, ,$*)).sdc FIGURES=$(FIGURES)/clock_slew_$(subst -,_,$*).txt \
		sta -no_splash -exit -threads $(FIGURE_THREADS) checks/clock_slew.tcl 2>&1 | tee $(FIGURES)/clock_slew_$(subst -,_,$*).log

# each check must fail on a bad input
layout-figures-selftest: grt-estimate
	checks/figures_selftest.sh $(TECH_DIR) $(DESIGN) $(RESULTS) $(PARASITICS) $(LAYER_RC) $(ESTIMATE)

# The unit table of the floorplan document, from the synthesized netlist of RESULTS. UNIT_RUN names the
# run in the table's comment line, and the text around the table must then name it too.
.PHONY: unit-table
unit-table:
	@test -n "$(UNIT_RUN)" || { echo "unit-table: UNIT_RUN must name the run, for example UNIT_RUN='release-f (f250079)'"; exit 1; }
	$(call figure_run,unit_area,unit_area,NETLIST=$(RESULTS)/synth.v FLOORPLAN_REPORT=$(REPORTS)/floorplan.rpt)
	python3 checks/unit_table.py $(FIGURES)/unit_area.txt $(RESULTS)/synth.v.sync "$(UNIT_RUN)" doc/floorplan.rst
