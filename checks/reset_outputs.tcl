# openroad -exit -no_init checks/reset_outputs.tcl, with TECH_DIR, DEF, SPEF (sign-off's SS extraction), SDC (the
# func constraints) and OUT set: the latest fall of each valid or ready output after its reset pin falls, at SS,
# through the synchronizers' asynchronous clear. These paths are not clocked, so sign-off does not time them.

source checks/verdict.tcl
set title "RESET OUTPUTS"
require $title {TECH_DIR DEF SPEF SDC OUT} {DEF SPEF SDC}
source $::env(TECH_DIR)/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# the clear arcs are off by default, and the pins' own delays would offset every figure
set sta_preset_clear_arcs_enabled 1
set_input_delay 0 [get_ports {rst_n fab_rst_n}]

set pairs {
    rst_n axi_arvalid
    rst_n axi_rready
    rst_n cmd_ready
    rst_n evt_valid
    rst_n irq_valid
    rst_n msi_ready
    fab_rst_n msi_ready
}

set out [open $::env(OUT) w]
puts $out "pin\toutput\tfall_ps"
foreach {pin port} $pairs {
    set ends [find_timing_paths -from [get_ports $pin] -fall_from [get_ports $pin] -to [get_ports $port] \
        -fall_to [get_ports $port] -path_delay max -unconstrained -group_path_count 1]
    if {[llength $ends] == 0} {
        judge "$pin falls to $port" 0 "no path"
        continue
    }
    set arrival [expr {[sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]}]
    puts $out [format "%s\t%s\t%.1f" $pin $port $arrival]
    judge "$pin falls to $port" [expr {$arrival > 0}] [format "%.1f ps" $arrival]
}
close $out
finish $title
