# sign-off simulations in poppy
#   make scan-shift-sim   every chain of the routed netlist shifted at 10 ns
#   make reset-x-sim      no control output of the RTL unknown after reset
#   make sims-selftest    each of them on a bad input, which it must fail

SIM_TOOL := poppy
SIM_FLAGS ?= --timescale 1ns/1ps --threads 4 --build-threads 4
SIM_MODELS ?= $(sort $(wildcard models/*.v))
FLOW_HOME ?= /opt/orfs/flow
SIM_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_DIR ?= build/sim-cells
SIM_VTS := R L SL
SIM_CELLS := $(foreach vt,$(SIM_VTS),$(SIM_CELL_DIR)/asap7_$(vt).v)

SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_LIST ?= $(RESULTS)/scan_chains.txt
SCAN_DIR ?= build/scan-shift
RESET_RTL ?= $(RTL)
RESET_DIR ?= build/reset-x
SELFTEST_DIR ?= build/sims-selftest

# the kit models RVT cells only; the L and SL copies differ in their names alone
$(SIM_CELL_DIR)/asap7_%.v: $(wildcard $(SIM_KIT_CELLS)/*.v)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SIM_KIT_CELLS)/asap7sc7p5t_*.v $(SIM_KIT_CELLS)/empty.v > $@

# $(call scan_shift,netlist,chains,log)
scan_shift = $(SIM_TOOL) sim -nospecify $(SIM_FLAGS) --top scan_shift_tb +chains=$(2) \
	tb/scan_shift_tb.sv $(1) $(SIM_MODELS) $(SIM_CELLS) > $(3) 2>&1

# $(call reset_x,rtl files,log)
reset_x = $(SIM_TOOL) sim $(SIM_FLAGS) --top reset_x_tb tb/reset_x_tb.sv $(1) $(SIM_MODELS) \
	$(SIM_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(2) 2>&1

# the netlist is not a prerequisite, so that these targets never start the flow
.PHONY: scan-shift-sim scan-chains reset-x-sim sims-selftest
scan-chains:
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_LIST) || { echo "no $(SCAN_NETLIST) or $(SCAN_LIST): run make route"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@tclsh tb/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_LIST) $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/trace.log 2>&1 || \
	  { cat $(SCAN_DIR)/trace.log; echo "SCAN SHIFT FAIL: chains do not trace in $(SCAN_NETLIST)"; exit 1; }

scan-shift-sim: scan-chains $(SIM_CELLS)
	@start=$$(date +%s); status=0; \
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/sim.log) || status=1; \
	grep -E '^(chain|SCAN SHIFT)' $(SCAN_DIR)/sim.log || tail -20 $(SCAN_DIR)/sim.log; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log || status=1; \
	echo "scan-shift-sim: $(SCAN_NETLIST) of $$(date -r $(SCAN_NETLIST) '+%F %T'), $$(( $$(date +%s) - start )) s"; \
	exit $$status

reset-x-sim:
	@mkdir -p $(RESET_DIR)
	@start=$$(date +%s); status=0; \
	$(call reset_x,$(RESET_RTL),$(RESET_DIR)/sim.log) || status=1; \
	grep -E '^(both|checked|unknown|cmd_ready|RESET X)' $(RESET_DIR)/sim.log || tail -20 $(RESET_DIR)/sim.log; \
	grep -q '^RESET X PASS' $(RESET_DIR)/sim.log || status=1; \
	echo "reset-x-sim: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# chain 7 tied low at its 800th flop, and the FIFO write pointer without its reset
SELFTEST_CHAIN := 7
SELFTEST_FLOP := 800
SELFTEST_RTL := $(addprefix $(SELFTEST_DIR)/rtl/,$(notdir $(RESET_RTL)))

sims-selftest: scan-chains $(SIM_CELLS)
	@rm -rf $(SELFTEST_DIR); mkdir -p $(SELFTEST_DIR)/rtl
	@status=0; \
	flop=$$(awk '$$1 == $(SELFTEST_CHAIN)' $(SCAN_LIST) | sed -n '$(SELFTEST_FLOP)p' | cut -d' ' -f2- | sed 's/\\//g'); \
	awk -v flop="$$flop" -f tests/cases/scan_tie_si.awk $(SCAN_NETLIST) > $(SELFTEST_DIR)/6_final.v || exit 1; \
	if $(call scan_shift,$(SELFTEST_DIR)/6_final.v,$(SCAN_DIR)/chains.txt,$(SELFTEST_DIR)/scan.log); then \
	  echo "selftest: scan shift passed a netlist with $$flop tied low"; status=1; \
	elif ! grep -q '^SCAN SHIFT FAIL' $(SELFTEST_DIR)/scan.log; then \
	  echo "selftest: scan shift failed without its verdict"; tail -5 $(SELFTEST_DIR)/scan.log; status=1; \
	else \
	  echo "selftest: scan shift fails with $$flop tied low (chain $(SELFTEST_CHAIN), flop $(SELFTEST_FLOP))"; \
	  grep -E 'FAIL' $(SELFTEST_DIR)/scan.log | grep -v '^FATAL'; \
	fi; \
	for file in $(RESET_RTL); do sed -f tests/cases/reset_x_write_gray.sed $$file > $(SELFTEST_DIR)/rtl/$$(basename $$file); done; \
	if cat $(RESET_RTL) | cmp -s - <(cat $(SELFTEST_RTL)); then \
	  echo "selftest: the reset patch changed nothing"; status=1; \
	elif $(call reset_x,$(SELFTEST_RTL),$(SELFTEST_DIR)/reset.log); then \
	  echo "selftest: reset sim passed the write pointer without reset"; status=1; \
	elif ! grep -q '^RESET X FAIL' $(SELFTEST_DIR)/reset.log; then \
	  echo "selftest: reset sim failed without its verdict"; tail -5 $(SELFTEST_DIR)/reset.log; status=1; \
	else \
	  echo "selftest: reset sim fails with the write pointer without reset"; \
	  grep -E '^(unknown|RESET X)' $(SELFTEST_DIR)/reset.log; \
	fi; \
	exit $$status
