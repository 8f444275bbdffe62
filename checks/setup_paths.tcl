# openroad -exit -no_init checks/setup_paths.tcl, with TECH_DIR, DEF, SPEF, SDC (the func constraints), CORNER (SS),
# SLACK_MAX (ps) and JSON set: the worst setup path to every end under SLACK_MAX, as the timer's JSON report,
# timed as sign-off times a layout (one corner a session, extraction read before the constraints)

source checks/verdict.tcl
set title "SETUP PATHS"
require $title {TECH_DIR DEF SPEF SDC CORNER SLACK_MAX JSON} {DEF SPEF SDC}
source $::env(TECH_DIR)/kit.tcl
set libs [dict get [dict create SS $kit_slow_libs FF $kit_fast_libs] $::env(CORNER)]

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs $kit_macro_libs] {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

set slack_max $::env(SLACK_MAX)
set ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
    -fields {input_pins capacitance slew} -digits 6 -format json > $::env(JSON)
judge "report written" [expr {[file size $::env(JSON)] > 0}] "$ends ends under $slack_max ps in $::env(JSON)"
say "worst setup [format %.1f [worst_slack -max]] ps"
finish $title
