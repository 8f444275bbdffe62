source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]
source $constraints/iru_ports.sdc

# shift clocks, 100 MHz from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]
set_max_transition -clock_path 60 [get_clocks fab_clk]

# shift mode holds scan enable on
set_case_analysis 1 [get_ports scan_en]
# core reset released during shift
set_case_analysis 1 [get_ports rst_n]
# fabric reset released during shift
set_case_analysis 1 [get_ports fab_rst_n]

source $constraints/iru_electrical.sdc
source $constraints/iru_crossings.sdc

# tester side: every port at half the shift period
set core [at_mean_arrival clk]
set core_inputs [concat $interrupt_inputs $axi_inputs $command_inputs $scan_core_inputs]
set core_outputs [concat $interrupt_outputs $axi_outputs $command_outputs $scan_core_outputs]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set fabric [at_mean_arrival fab_clk]
set fabric_inputs [concat $intake_inputs $scan_fabric_inputs]
set fabric_outputs [concat $intake_outputs $scan_fabric_outputs]
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
