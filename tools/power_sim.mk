# the bench's workload run on a layout netlist in Verilator, with a SAIF of the whole run
#   make power-activity   $(POWER_DIR)/workload.saif from POWER_NETLIST, by default the final netlist

POWER_DIR ?= build/power
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_RUN ?= +test=workload
# text of the one error that the run may end with, for a miss that signoff/pending lists; empty: none
POWER_ACCEPT_ERROR ?=
POWER_PERIOD_NS ?= $(BENCH_PERIOD_NS)
POWER_SAIF := $(POWER_DIR)/workload.saif
POWER_BIN := $(POWER_DIR)/obj/Vpower
POWER_MODELS ?= $(sort $(wildcard models/*.v))
POWER_SOURCES := model/iru_model.sv tb/iru_tb.sv tb/iru_activity.sv
SIM_CELL_DIR ?= build/sim-cells
POWER_CELLS := $(foreach vt,R L SL,$(POWER_DIR)/kit_$(vt).v) tools/power_cells.v
POWER_FLOPS := DFFHQNx[0-9]|SDFHx[0-9]|DFFASRHQNx[0-9]
POWER_VERILATOR ?= verilator
POWER_JOBS ?= 4
POWER_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(POWER_JOBS) \
	--trace-saif --trace-underscore --trace-depth 2 --prefix Vpower

# The netlist is not a prerequisite, so that this never starts the flow. Its checksum is, with the
# sources and flags, so a new netlist builds the bench again.
$(POWER_DIR)/sources.sum: FORCE
	@test -f $(POWER_NETLIST) || { echo "no netlist $(POWER_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(POWER_NETLIST) $(POWER_SOURCES) $(POWER_MODELS); echo '$(POWER_FLAGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the kit's cells but its flops, which tools/power_cells.v replaces
$(POWER_DIR)/kit_%.v: $(SIM_CELL_DIR)/asap7_%.v
	@mkdir -p $(@D)
	awk '/^module ($(POWER_FLOPS))_ASAP7_75t_/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' $< > $@

# Only the netlist's own nets are traced (depth 2, iru_tb.dut), not the pins inside each cell, which
# keeps the build and the run short. Names starting with an underscore are traced too, since the
# netlist's nets are named _NNNNNN_.
$(POWER_BIN): $(POWER_DIR)/sources.sum $(POWER_CELLS)
	@start=$$(date +%s); \
	$(POWER_VERILATOR) $(POWER_FLAGS) --top-module iru_tb -Mdir $(POWER_DIR)/obj \
	  $(POWER_SOURCES) $(POWER_NETLIST) $(POWER_MODELS) $(POWER_CELLS) \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -40 $(POWER_DIR)/build.log; exit 1; }; \
	echo "power-activity: bench built on $(POWER_NETLIST) in $$(( $$(date +%s) - start )) s"

# The SAIF is written once a time step, so glitches within a step are not counted.
# The run must end BENCH PASS on the netlist, as it does on the RTL, or, with POWER_ACCEPT_ERROR, fail
# on that one error alone.
$(POWER_SAIF): $(POWER_BIN)
	@rm -f $@
	@start=$$(date +%s); \
	$(POWER_BIN) $(POWER_RUN) +period_ns=$(POWER_PERIOD_NS) +activity=$@ > $(POWER_DIR)/workload.log 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h '^FIGURE' $(POWER_DIR)/workload.log || true; \
	last=$$(grep -v '^- ' $(POWER_DIR)/workload.log | tail -n 1); \
	errors=$$(grep -c 'ERROR' $(POWER_DIR)/workload.log || true); \
	accepted=$$(grep 'ERROR' $(POWER_DIR)/workload.log | grep -cF -- '$(POWER_ACCEPT_ERROR)' || true); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(POWER_DIR)/workload.log; then \
	  verdict="BENCH PASS"; \
	elif [ -n '$(POWER_ACCEPT_ERROR)' ] && [ "$$last" = "BENCH FAIL (1 errors)" ] && [ "$$errors" = 1 ] && [ "$$accepted" = 1 ]; then \
	  verdict="BENCH FAIL on the accepted error alone: $$(grep 'ERROR' $(POWER_DIR)/workload.log)"; \
	else \
	  echo "power-activity: $(POWER_RUN) failed on $(POWER_NETLIST), see $(POWER_DIR)/workload.log"; rm -f $@; exit 1; fi; \
	test -s $@ || { echo "power-activity: no SAIF written"; exit 1; }; \
	echo "power-activity: $$verdict, on $(POWER_NETLIST) in $$seconds s"

.PHONY: power-activity
power-activity: $(POWER_SAIF)
