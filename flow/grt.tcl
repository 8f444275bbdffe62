source flow/load.tcl
source flow/$::env(DESIGN)/settings.tcl
source flow/$::env(DESIGN)/routing.tcl

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $kit_rc
set_routing_layers -signal [join $kit_signal_layers -] -clock [join $kit_clock_layers -]
set_dont_use $cells_dont_use

# capacity kept back for pin access and the router's detours, layer by layer
dict for {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $::env(REPORTS)/5_1_grt.congestion.rpt -verbose

# repair on global routes
# Slew keeps a margin for detours, since a scan-enable branch placed within its limit ended 5% over
# it once routed and extracted.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10

# Setup repair runs only where an end is under the stage margin, and then on the failing paths. Called on
# a layout that met it, the repair resized 5,053 cells (3,163 of them to a lower threshold voltage).
set_case_analysis 0 [get_ports scan_en]
set setup_before_repair [worst_slack -max]
if {![info exists router_grt_setup_options]} { set router_grt_setup_options {} }
if {$setup_before_repair < $margin_setup_grt} {
    repair_timing -setup -setup_margin $margin_setup_grt {*}$router_grt_setup_options
}
puts [format "grt: setup %.1f ps before repair, %.1f ps after, margin %.1f ps" \
    $setup_before_repair [worst_slack -max] $margin_setup_grt]
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells -quiet {*/BUF* */HB*}]
unset_dont_use $cells_hold
source flow/hold_ports.tcl
repair_port_hold $margin_hold $margin_setup_grt $cells_hold_port $cells_hold_port_setup_cost
repair_timing -hold -hold_margin $margin_hold -setup_margin $margin_setup_grt
unset_dont_use [get_lib_cells -quiet {*/BUF* */HB*}]
set_dont_use $cells_dont_use
buffer_slow_delay_cells $cells_hold_slew_buffer $cells_hold
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# the kit has no antenna rules, so this must find nothing
set antenna_count [check_antennas -report_file $::env(REPORTS)/5_1_grt.antenna.rpt]
if {$antenna_count > 0} { repair_antennas }

write_db $::env(RESULTS)/5_1_grt.odb
write_def $::env(RESULTS)/5_1_grt.def

estimate_parasitics -global_routing
source flow/report.tcl
source flow/clock_report.tcl
