# equivalence of the routed netlist with the RTL, by eqcheck
#   make equiv                  the last netlist of the flow, $(RESULTS)/6_final.v
#   make equiv EQUIV_NETLIST=F  another netlist of the same design

EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_BUDGET_S ?= 1800
EQUIV_MACROS := fakeram7_256x34 fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_128x64

# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder of the results, with its inputs one level below
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(RESULTS)/synth.v $(TECH_DIR)/kit.tcl tools/equiv_job.tcl
	rm -rf $(RESULTS)/equiv
	mkdir -p $(RESULTS)/equiv/in
	set -e; dir=$$(realpath $(RESULTS))/equiv; kit=$$(realpath $(TECH_DIR))/kit.tcl; \
	tclsh tools/equiv_job.tcl job $$kit $(DESIGN) $(EQUIV_BUDGET_S) > $$dir/job.yaml; \
	tclsh tools/equiv_job.tcl netlist $(EQUIV_NETLIST) $(DESIGN) scan_out > $$dir/in/net.v; \
	cp -r $(RESULTS)/synth.v.stages $$dir/in/st; \
	cd $$dir; \
	gatesyn ref --top $(DESIGN) -G WALK_ENTRIES=$(WALK_ENTRIES) $$(tclsh $(CURDIR)/tools/equiv_job.tcl libs $$kit) \
		$(addprefix --blackbox ,$(EQUIV_MACROS)) --remove-port scan_out --findings in/ref.findings \
		-o in/ref.v $(addprefix $(CURDIR)/,$(RTL)) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }; \
	status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep 'Verdict' run.log | tail -1; \
	if [ $$status -ne 0 ]; then echo "EQUIV FAIL (eqcheck exit $$status): $$dir/run.log"; exit 1; fi
	@echo "EQUIV PASS: $(EQUIV_NETLIST) against the RTL at WALK_ENTRIES=$(WALK_ENTRIES)"
