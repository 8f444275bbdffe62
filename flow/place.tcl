source flow/load.tcl
source flow/$::env(DESIGN)/settings.tcl

read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC)
source $kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $kit_signal_layers -] -clock [join $kit_clock_layers -]
set_dont_use $cells_dont_use

# global placement at the real clock
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

# repair on placement estimates
# scan_en is freed for port buffers and its tree, since both skip a port under case analysis.
# Setup is repaired with it at 0, as the functional mode has it: at the core period its paths
# to every scan enable are false, and at the shift period they have ten times the time.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $margin_setup_place
detailed_placement

# Cells that the repair rebuilds or inserts land where there is no room, and legalizing them cost 86 ps
# on the parity paths into the entry macros at 800 ps. A second repair on the legal placement takes
# that back at the cost of a few hundred buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin_setup_place
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
source flow/ir.tcl

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
