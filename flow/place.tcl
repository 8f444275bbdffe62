source flow/load.tcl
source flow/$::env(DESIGN)/settings.tcl

read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC)
source $kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $kit_signal_layers -] -clock [join $kit_clock_layers -]
set_dont_use $cells_dont_use

# The functional constraints hold scan_en at 0. It is left free here, so that the shift paths
# are timed and repaired too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# global placement at the real clock
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

# repair on placement estimates
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $margin_setup_place
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
source flow/ir.tcl

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
