# the flow's own power estimate on the bench's workload, before sign-off
#   make power   activity of the workload run on POWER_NETLIST, then power at TT on its layout and parasitics

include tools/power_sim.mk

# The layout and parasitics are those of the netlist's stage: the ECO stage extracts 6_final.spef, the route
# stage 5_2_route.spef. With neither, the script extracts the routed DEF itself.
POWER_DEF ?= $(POWER_NETLIST:.v=.def)
POWER_SPEF ?= $(firstword $(wildcard $(POWER_NETLIST:.v=.spef)))
POWER_SCOPE ?= iru_tb/dut
POWER_SDC ?= constraints/$(DESIGN)_func.sdc

.PHONY: power
power: $(POWER_SAIF) $(TECH_DIR)/kit.tcl
	@test -f $(POWER_DEF) || { echo "no layout $(POWER_DEF)"; exit 1; }
	@test -z "$(POWER_SPEF)" -o -f "$(POWER_SPEF)" || { echo "no parasitics $(POWER_SPEF)"; exit 1; }
	@start=$$(date +%s); status=0; \
	TECH_DIR=$(TECH_DIR) DESIGN=$(DESIGN) DEF=$(POWER_DEF) SPEF=$(POWER_SPEF) SDC=$(POWER_SDC) \
	  SAIF=$(POWER_SAIF) SAIF_SCOPE=$(POWER_SCOPE) \
	  openroad -exit -no_init -threads 4 flow/power.tcl > $(POWER_DIR)/power.log 2>&1 || status=1; \
	sed -n '/^Group /,$$p' $(POWER_DIR)/power.log | grep . || tail -20 $(POWER_DIR)/power.log; \
	echo "power: $(POWER_DEF) in $$(( $$(date +%s) - start )) s"; \
	exit $$status
