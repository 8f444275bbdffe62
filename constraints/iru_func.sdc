source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]
source $constraints/iru_ports.sdc

# core clock at the speed grade's period: 869.5 ps (1.15 GHz) or 800 ps (1.25 GHz). Setup uncertainty
# is 26.1 ps at both, the floor of the specification's limits: 3% of 869.5 ps, and 3.26% of 800 ps,
# more than the 3% that the specification asks.
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 26.1 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# fabric clock, 800 MHz, asynchronous to clk
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]
set_max_transition -clock_path 60 [get_clocks fab_clk]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

source $constraints/iru_electrical.sdc
source $constraints/iru_crossings.sdc

# clk interfaces
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 350 $interrupt_inputs
set_input_delay {*}$core -min 0 $interrupt_inputs
set_output_delay {*}$core -max 350 $interrupt_outputs
set_output_delay {*}$core -min 0 $interrupt_outputs
set_input_delay {*}$core -max 470 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 470 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs
set_input_delay {*}$core -max 390 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 390 $command_outputs
set_output_delay {*}$core -min 0 $command_outputs
set_input_delay {*}$core -max $core_half_period $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max $core_half_period $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs

# fab_clk interfaces
set fabric [at_mean_arrival fab_clk]
set_input_delay {*}$fabric -max 625 $intake_inputs
set_input_delay {*}$fabric -min 0 $intake_inputs
set_output_delay {*}$fabric -max 625 $intake_outputs
set_output_delay {*}$fabric -min 0 $intake_outputs
set_input_delay {*}$fabric -max 625 $scan_fabric_inputs
set_input_delay {*}$fabric -min 0 $scan_fabric_inputs
set_output_delay {*}$fabric -max 625 $scan_fabric_outputs
set_output_delay {*}$fabric -min 0 $scan_fabric_outputs
