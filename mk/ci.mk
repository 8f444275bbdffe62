# the landing checks: sign-off of the sources, bench, coverage and mutants, the flow at full size through the routed ECO,
# equivalence of its netlist with the RTL, the early sign-off of the placed design, and the project's own
# layout checks. The early sign-off and the flow gate read the grade that the layout is built for (BUILD_GRADE).
#
# Run with make -j: the source checks run beside the flow, and the early sign-off and the placed-design checks
# start once placement is written, while the clock tree and routing go on. Each stage is built once.
# The source checks run as three sign-off runs side by side, each in its own folder, since the mutants alone
# take as long as the flow.
CI_SIGNOFF_GROUPS ?= lock,design bench,coverage mutants
CI_FLOW_STAGE ?= eco

.PHONY: ci ci-signoff ci-bounds ci-flow ci-equiv ci-early ci-layout-checks ci-place-checks ci-route-checks
ci: ci-signoff ci-bounds ci-flow ci-equiv ci-early ci-layout-checks

comma := ,
ci_signoff_targets := $(addprefix ci-signoff-,$(subst $(comma),-,$(CI_SIGNOFF_GROUPS)))
ci-signoff: $(ci_signoff_targets)

.PHONY: $(ci_signoff_targets)
$(ci_signoff_targets): ci-signoff-%:
	$(call signoff_cmd,$(SIGNOFF_GRADE)) --only $(subst -,$(comma),$*) --out build/signoff/ci-$*

# the array bound and hit latency checks reach inside the design, so they run in a bench of their own beside sign-off's
# The workload run's check on misses under page invalidations fails on this design and is listed in signoff/pending.
BOUNDS_DIR ?= build/bounds
CI_BENCH_LISTED ?= workload=page_invalidations_every_240_cycles_slowed_misses
ci-bounds:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BOUNDS_DIR) BENCH_SRC="model/iru_model.sv tb/iru_tb.sv tb/iru_bounds.sv" \
	  BENCH_LISTED="$(CI_BENCH_LISTED)"
	@grep -H '^FIGURE hit_latency_fifo' $(BOUNDS_DIR)/*.log

ci-flow: $(CI_FLOW_STAGE)

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv

ci-early: place
	$(call signoff_cmd,$(BUILD_GRADE)) --early $(RESULTS)/3_place.def --out build/signoff/ci-early

ci-layout-checks: ci-place-checks ci-route-checks

ci-place-checks: place
	TECH_DIR=$(TECH_DIR) DEF=$(RESULTS)/2_floorplan.def STAGE=floorplan openroad -exit -no_init checks/floorplan_targets.tcl
	TECH_DIR=$(TECH_DIR) DEF=$(RESULTS)/3_place.def STAGE=place SYNC_LIST=$(RESULTS)/synth.v.sync \
		openroad -exit -no_init checks/floorplan_targets.tcl
	TECH_DIR=$(TECH_DIR) DEF=$(RESULTS)/3_place.def SDC=constraints/$(DESIGN)_func.sdc STAGE=place PENDING=signoff/pending \
		openroad -exit -no_init checks/flow_gate.tcl
	checks/selftest.sh $(TECH_DIR) $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(RESULTS)/synth.v.sync

ci-route-checks: ci-flow
	TECH_DIR=$(TECH_DIR) DEF=$(RESULTS)/6_final.def SDC=constraints/$(DESIGN)_func.sdc STAGE=route PENDING=signoff/pending \
		DRC_REPORT=$(REPORTS)/5_3_eco.drc.rpt openroad -exit -no_init checks/flow_gate.tcl
