`verilator_config

// command fields that no command uses are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/iru_inval.v" -match "*cmd_data*"

// the tracker keeps only the page of a guest-page key, whose domain is the lookup key's
lint_off -rule UNUSEDSIGNAL -file "*rtl/iru_tracker.v" -match "*walk_gkey*"
