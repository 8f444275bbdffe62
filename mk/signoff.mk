# sign-off: the command on the finished layout, then the project's own scripts, all of them even after a failure
SIGNOFF_SCRIPTS ?= scan-shift-sim reset-x-sim layout-figures

.PHONY: signoff
signoff: gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) || status=1; \
	exit $$status

include tools/signoff_sims.mk
