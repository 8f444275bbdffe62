DESIGN := iru
RESULTS := build/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
TECH_DIR := build/tech
RTL ?= $(sort $(wildcard rtl/*.v))
WALK_ENTRIES ?= 59
THREADS ?= 8

# Speed grades, by core clock in MHz. One layout is built for the fastest grade and signed off at each.
GRADES := 1150 1250
BUILD_GRADE ?= 1250
core_period_1150 := 869.5
core_period_1250 := 800
# the core period in ps that the constraints read, in synthesis, layout and the project's own checks
export IRU_CORE_PERIOD := $(core_period_$(BUILD_GRADE))
ifeq ($(IRU_CORE_PERIOD),)
$(error BUILD_GRADE $(BUILD_GRADE) is none of the grades $(GRADES))
endif

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := place
include tools/tools.mk
-include mk/*.mk

.PHONY: tech synth floorplan place cts grt route eco gds picture power-sources clean FORCE
tech: $(TECH_DIR)/kit.tcl
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/power_sources.checked
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb
gds: $(RESULTS)/6_final.gds
picture: $(RESULTS)/6_final.png

# Stages rerun when the content of their inputs or settings changes, not their dates:
# each stamp is rewritten only when its checksums differ from the last run's.
%.sum: FORCE
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(settings_$(notdir $*)) core_period=$(IRU_CORE_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

settings_synth = WALK_ENTRIES=$(WALK_ENTRIES)
DESIGN_SETTINGS := flow/$(DESIGN)/settings.tcl flow/$(DESIGN)/macros.tcl flow/$(DESIGN)/pins.tcl
# every stage from placement on times its wires with the layer RC table, which rc.tcl alone carries
LAYOUT_KIT := $(TECH_DIR)/kit.tcl $(TECH_DIR)/rc.tcl
$(TECH_DIR)/tech.sum: flow/tech.tcl tech/iru_layer_rc.tcl
$(RESULTS)/synth.sum: $(RTL) tools/synth.tcl flow/cells.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/kit.tcl
$(RESULTS)/floorplan.sum: $(RESULTS)/synth.v $(TECH_DIR)/kit.tcl tools/layout.tcl flow/floorplan.tcl flow/load.tcl flow/cells.tcl flow/margins.tcl \
	flow/scan_swap.tcl flow/pdn.tcl $(DESIGN_SETTINGS) $(wildcard constraints/*.sdc)
$(RESULTS)/place.sum: $(RESULTS)/2_floorplan.odb $(LAYOUT_KIT) tools/layout.tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl flow/ir.tcl flow/load.tcl \
	flow/cells.tcl flow/margins.tcl $(DESIGN_SETTINGS) $(wildcard constraints/*.sdc)

$(RESULTS)/cts.sum: $(RESULTS)/3_place.odb $(LAYOUT_KIT) tools/layout.tcl flow/cts.tcl flow/hold_ports.tcl flow/report.tcl flow/clock_report.tcl flow/load.tcl \
	flow/cells.tcl flow/margins.tcl $(DESIGN_SETTINGS) $(wildcard constraints/*.sdc)

$(RESULTS)/grt.sum: $(RESULTS)/4_cts.odb $(LAYOUT_KIT) tools/layout.tcl flow/grt.tcl flow/hold_ports.tcl flow/report.tcl flow/clock_report.tcl flow/load.tcl \
	flow/cells.tcl flow/margins.tcl $(wildcard flow/$(DESIGN)/*.tcl) $(wildcard constraints/*.sdc)
$(RESULTS)/route.sum: $(RESULTS)/5_1_grt.odb $(LAYOUT_KIT) tools/layout.tcl flow/route.tcl flow/report.tcl flow/clock_report.tcl flow/ir.tcl \
	flow/load.tcl flow/cells.tcl flow/margins.tcl $(wildcard flow/$(DESIGN)/*.tcl) $(wildcard constraints/*.sdc)
$(RESULTS)/eco.sum: $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_rcx.spef $(LAYOUT_KIT) tools/layout.tcl flow/eco.tcl flow/report.tcl \
	flow/clock_report.tcl flow/ir.tcl flow/load.tcl flow/cells.tcl flow/margins.tcl $(wildcard flow/$(DESIGN)/*.tcl) \
	$(wildcard constraints/*.sdc)

$(TECH_DIR)/kit.tcl $(TECH_DIR)/rc.tcl &: $(TECH_DIR)/tech.sum
	tclsh flow/tech.tcl $(TECH_DIR)

$(RESULTS)/synth.v: $(RESULTS)/synth.sum
	$(call synthesize,$@)

$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(RESULTS)/floorplan.sum
	$(call layout,flow/floorplan.tcl,2_floorplan)

# The committed [power] sources of sign-off must be those that the floorplan's grid was built for.
$(RESULTS)/power_sources.checked: $(RESULTS)/2_floorplan.odb signoff/$(DESIGN).power.toml
	@if ! cmp -s $(RESULTS)/power_sources.toml signoff/$(DESIGN).power.toml; then \
		diff signoff/$(DESIGN).power.toml $(RESULTS)/power_sources.toml | head -c 2000; \
		echo "signoff/$(DESIGN).power.toml differs from the floorplan's; run make power-sources and commit it"; exit 1; fi
	@touch $@

power-sources: $(RESULTS)/2_floorplan.odb
	cp $(RESULTS)/power_sources.toml signoff/$(DESIGN).power.toml

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(RESULTS)/place.sum | $(RESULTS)/power_sources.checked
	$(call layout,flow/place.tcl,3_place)

$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def &: $(RESULTS)/cts.sum
	$(call layout,flow/cts.tcl,4_cts)

$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.def &: $(RESULTS)/grt.sum
	$(call layout,flow/grt.tcl,5_1_grt)

$(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.def &: $(RESULTS)/route.sum
	$(call layout,flow/route.tcl,5_2_route)

# The ECO repairs hold on OpenROAD's extraction of the routed layout, made as sign-off's is.
# Its date line is emptied, since the ECO's stamp hashes the file and would change with every extraction.
$(RESULTS)/5_2_route_rcx.spef: $(RESULTS)/5_2_route.def flow/extract.tcl $(LAYOUT_KIT)
	TECH_DIR=$(TECH_DIR) DEF=$< SPEF=$@ openroad -exit -no_init -threads 1 flow/extract.tcl 2>&1 | tee $(LOGS)/5_2_rcx.log
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@

$(RESULTS)/5_3_eco.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(RESULTS)/eco.sum
	ECO_SPEF=$(RESULTS)/5_2_route_rcx.spef $(call layout,flow/eco.tcl,5_3_eco)

# GDS merge, with KLayout, from the kit's layer map and cell layouts
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/gds.py $(TECH_DIR)/kit.tcl
	klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd layout_def=$< -rd stream=$(TECH_DIR)/stream.txt -rd gds=$@ 2>&1 | tee $(LOGS)/6_gds.log

$(RESULTS)/%.png: $(RESULTS)/%.def flow/picture.tcl
	$(call picture,$<,$@)

clean:
	rm -rf $(RESULTS) $(TECH_DIR)
