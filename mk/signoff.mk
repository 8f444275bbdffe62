# sign-off: the command on the finished layout, then the project's own scripts, all of them even after a failure
SIGNOFF_SCRIPTS ?= scan-shift-sim reset-x-sim layout-figures claims-sim
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# the grade signed off, 1150 or 1250, on the same layout; its results go to build/signoff/iru or iru-1250
SIGNOFF_GRADE ?= 1150
signoff_name = $(if $(filter 1150,$(1)),$(DESIGN),$(DESIGN)-$(1))
# sign-off takes the grade's period from its configuration alone
signoff_cmd = env -u IRU_CORE_PERIOD signoff run signoff/$(DESIGN).toml -D grade=$(1)

.PHONY: signoff
signoff: gds
	@status=0; \
	$(call signoff_cmd,$(SIGNOFF_GRADE)) $(SIGNOFF_ARGS) --out build/signoff/$(call signoff_name,$(SIGNOFF_GRADE)) || status=1; \
	$(if $(strip $(SIGNOFF_SCRIPTS)),$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) || status=1;) \
	exit $$status

# the bench's runs of claims that the design misses (tb/runs_claims.txt), at the signed-off grade's period
.PHONY: claims-sim
claims-sim:
	@$(MAKE) --no-print-directory -f tools/sim.mk claims \
	  BENCH_PERIOD_NS=$$(awk 'BEGIN { printf "%g", $(core_period_$(SIGNOFF_GRADE)) / 1000 }')

include tools/signoff_sims.mk
