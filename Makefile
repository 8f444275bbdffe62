DESIGN := iru
RESULTS := build/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
TECH_DIR := build/tech
RTL ?= $(sort $(wildcard rtl/*.v))
WALK_ENTRIES ?= 59
THREADS ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := place
include tools/tools.mk
-include mk/*.mk

.PHONY: tech synth floorplan place picture clean FORCE
tech: $(TECH_DIR)/kit.tcl
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
picture: $(RESULTS)/3_place.png

# Stages rerun when the content of their inputs or settings changes, not their dates:
# each stamp is rewritten only when its checksums differ from the last run's.
%.sum: FORCE
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(settings_$(notdir $*))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

settings_synth = WALK_ENTRIES=$(WALK_ENTRIES)
$(TECH_DIR)/tech.sum: flow/tech.tcl
$(RESULTS)/synth.sum: $(RTL) tools/synth.tcl flow/cells.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/kit.tcl
$(RESULTS)/floorplan.sum: $(RESULTS)/synth.v tools/layout.tcl flow/floorplan.tcl flow/load.tcl flow/cells.tcl flow/margins.tcl \
	flow/scan_swap.tcl flow/pdn.tcl $(wildcard flow/$(DESIGN)/*.tcl) $(wildcard constraints/*.sdc)
$(RESULTS)/place.sum: $(RESULTS)/2_floorplan.odb tools/layout.tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl flow/ir.tcl flow/load.tcl \
	flow/cells.tcl flow/margins.tcl $(wildcard flow/$(DESIGN)/*.tcl) $(wildcard constraints/*.sdc)

$(TECH_DIR)/kit.tcl: $(TECH_DIR)/tech.sum
	tclsh flow/tech.tcl $(TECH_DIR)

$(RESULTS)/synth.v: $(RESULTS)/synth.sum
	$(call synthesize,$@)

$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(RESULTS)/floorplan.sum
	$(call layout,flow/floorplan.tcl,2_floorplan)

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(RESULTS)/place.sum
	$(call layout,flow/place.tcl,3_place)

$(RESULTS)/3_place.png: $(RESULTS)/3_place.def flow/picture.tcl
	$(call picture,$<,$@)

clean:
	rm -rf $(RESULTS) $(TECH_DIR)
