# timing, ports, threshold mix and area of a stage; REPORTS and STAGE from env

set prefix $::env(REPORTS)/$::env(STAGE)
source constraints/$::env(DESIGN)_ports.sdc

# setup at the slow corner, hold at the fast one
set summary [open $prefix.summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]

# the same with scan_en held at 0, as sign-off's functional mode has it
set_case_analysis 0 [get_ports scan_en]
puts $summary [format "functional setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "functional hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $prefix.setup_functional.rpt
unset_case_analysis [get_ports scan_en]

# threshold mix over all cells but macros
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
    incr total
}
dict for {flavour count} $counts {
    puts $summary [format "%-3s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $summary

report_design_area > $prefix.area.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $prefix.hold.rpt

# the reverse-map walk: macro output to the next read address in one cycle
set reverse_maps [get_cells -filter "ref_name == fakeram_256x64" *]
report_checks -path_delay max -from $reverse_maps -to $reverse_maps -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $prefix.reverse_map.rpt

# port paths by interface
set ports $prefix.ports.rpt
file delete $ports
foreach {inputs outputs} [list $intake_inputs $intake_outputs $interrupt_inputs $interrupt_outputs \
        $axi_inputs $axi_outputs $command_inputs $command_outputs $scan_core_inputs $scan_core_outputs] {
    report_checks -path_delay max -from $inputs -format full_clock_expanded -digits 1 >> $ports
    report_checks -path_delay max -to $outputs -format full_clock_expanded -digits 1 >> $ports
}
