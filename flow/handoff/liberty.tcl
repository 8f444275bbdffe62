# timing model of the block at one corner in the functional mode, from the final netlist and its extraction

source flow/handoff/design.tcl

# The model would count each input's driving cell into its arcs, the clocks' too, so the drivers are
# left out. The integrator's own drivers then apply.
set stream [open $::env(SDC)]
set constraints [read $stream]
close $stream
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set undriven $::env(HANDOFF_WORK)/[file rootname [file tail $::env(SDC)]]_$corner.undriven.sdc
set stream [open $undriven w]
puts $stream $constraints
close $stream
read_sdc $undriven
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(LIBERTY).written
source flow/handoff/arcs.tcl
