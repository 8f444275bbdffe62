# top-level testbench in Verilator
#   make bench           build, then every run of tb/runs.txt
#   make bench-NAME      one run, NAME as listed by make bench-list (stress-seed1, workload), or of the claims list
#   make claims          every run of tb/runs_claims.txt

BENCH_TOP ?= iru_tb
BENCH_DIR ?= build/bench
BENCH_RTL ?= $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v))
BENCH_SRC ?= model/iru_model.sv tb/iru_tb.sv
# the clock gate wrapper instantiates a kit cell
FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUNS ?= tb/runs.txt
# runs of claims that the design misses, kept out of sign-off's list
BENCH_CLAIMS ?= tb/runs_claims.txt
BENCH_PERIOD_NS ?= 0.8695
# "run=text": that run may end on one error holding the text, a miss that signoff/pending lists
BENCH_LISTED ?=
BENCH_JOBS ?= 4
BENCH_VERILATOR ?= verilator
BENCH_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS)
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# run name from its plusargs: "+test=stress +seed=1" gives stress-seed1
BENCH_NAME_SED := s/^+test=//; s/ +/-/g; s/=//g

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SRC)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SRC) $(BENCH_RTL) $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# one run: its log, then its verdict from the last line the bench printed
define bench_run
	name=$$(echo "$$args" | sed '$(BENCH_NAME_SED)'); \
	log=$(BENCH_DIR)/$$name.log; \
	start=$$(date +%s.%N); \
	$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	listed=$$(for entry in $(BENCH_LISTED); do if [ "$${entry%%=*}" = "$$name" ]; then echo "$${entry#*=}"; fi; done | tr '_' ' '); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  printf '%-22s pass  %6.2f s\n' "$$name" "$$seconds"; \
	elif [ -n "$$listed" ] && [ "$$last" = "BENCH FAIL (1 errors)" ] && [ "$$(grep -c 'ERROR' $$log)" = 1 ] && \
	  grep 'ERROR' $$log | grep -qF -- "$$listed"; then \
	  printf '%-22s listed miss  %6.2f s  (%s)\n' "$$name" "$$seconds" "$$(grep 'ERROR' $$log)"; \
	else \
	  printf '%-22s FAIL  %6.2f s  (%s)\n' "$$name" "$$seconds" "$$log"; failed=1; \
	fi
endef

.PHONY: bench bench-build bench-list claims
bench-build: $(BENCH_BIN)

bench-list:
	@sed '$(BENCH_NAME_SED)' $(BENCH_RUNS)

bench: $(BENCH_BIN)
	@failed=0; total=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  $(bench_run); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	done < $(BENCH_RUNS); \
	printf '%-22s       %6.2f s\n' "all runs" "$$total"; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log 2>/dev/null || true; \
	exit $$failed

bench-%: $(BENCH_BIN)
	@failed=0; \
	args=$$(cat $(BENCH_RUNS) $(BENCH_CLAIMS) | while read -r line; do \
	  if [ "$$(echo "$$line" | sed '$(BENCH_NAME_SED)')" = "$*" ]; then echo "$$line"; fi; \
	done); \
	[ -n "$$args" ] || { echo "no run $* in $(BENCH_RUNS) or $(BENCH_CLAIMS)"; exit 1; }; \
	$(bench_run); \
	grep -h '^FIGURE' $(BENCH_DIR)/$*.log 2>/dev/null || true; \
	exit $$failed

# every run of the claims list; it fails while the design misses one
claims: $(BENCH_BIN)
	@failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  $(bench_run); \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$name.log 2>/dev/null || true; \
	done < $(BENCH_CLAIMS); \
	exit $$failed
