source flow/load.tcl
source flow/$::env(DESIGN)/settings.tcl
source flow/$::env(DESIGN)/routing.tcl

read_db $::env(RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_rc
set_routing_layers -signal [join $kit_signal_layers -] -clock [join $kit_clock_layers -]

# Fill goes in ahead of the wires, because decap cells added after routing can break spacing to them.
filler_placement $cells_fill
global_connect
check_placement -verbose

detailed_route -output_drc $::env(REPORTS)/5_2_route.drc.rpt -bottom_routing_layer [lindex $kit_signal_layers 0] \
    -top_routing_layer [lindex $kit_signal_layers 1] -verbose 1
set antenna_count [check_antennas -report_file $::env(REPORTS)/5_2_route.antenna.rpt]
if {$antenna_count > 0} { error "$antenna_count antenna violations after routing, where the kit has no rules" }

# the routed database, written ahead of extraction
write_db $::env(RESULTS)/5_2_route.odb
write_def $::env(RESULTS)/5_2_route.def

# Extraction refuses a layout with opens or shorts; the stage still reports, on the global routes.
# Its result reaches the timer only through a SPEF file.
if {[catch {extract_parasitics -ext_model_file $kit_rcx_rules} message]} {
    puts "WARNING extraction failed, timing below is on global-route estimates: $message"
    estimate_parasitics -global_routing
} else {
    write_spef $::env(RESULTS)/5_2_route.spef
    read_spef $::env(RESULTS)/5_2_route.spef
}

# the port delays follow the tree's arrival on these wires
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/report.tcl
source flow/clock_report.tcl
source flow/ir.tcl
