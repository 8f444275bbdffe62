# sign-off: the command on the finished layout, then the project's own scripts, all of them even after a failure
SIGNOFF_SCRIPTS ?= scan-shift-sim reset-x-sim layout-figures
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) || status=1; \
	exit $$status

include tools/signoff_sims.mk
