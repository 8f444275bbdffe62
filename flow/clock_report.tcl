# clock tree of a stage: latency spread, macros and port registers against the mean, slew at clock pins

set prefix $::env(REPORTS)/$::env(STAGE)
set clock_report [open $prefix.clock.rpt w]

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "min %.1f mean %.1f max %.1f ps over %d pins" [lindex $sorted 0] $mean [lindex $sorted end] [llength $values]
}

# registers on port paths, scan enable aside since its paths are cut in both modes
set port_inputs [concat $intake_inputs $interrupt_inputs $axi_inputs $command_inputs [get_ports {scan_in[*]}]]
set port_outputs [concat $intake_outputs $interrupt_outputs $axi_outputs $command_outputs $scan_core_outputs $scan_fabric_outputs]
set port_registers {}
foreach end [find_timing_paths -from $port_inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
}
foreach end [find_timing_paths -to $port_outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
}
set port_registers [lsort -unique $port_registers]

foreach clock {clk fab_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set latencies [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts $clock_report "$clock $corner registers: [spread $latencies]"

        set offsets {}
        dict for {pin latency} $pins {
            if {[get_full_name [get_cells -of_objects $pin]] in $port_registers} { lappend offsets [expr {$latency - $mean}] }
        }
        if {[llength $offsets]} {
            puts $clock_report "$clock $corner port registers, offset from the mean: [spread $offsets]"
        }
    }
}

# macros, latency at the clock pin against the registers' mean at the same corner
set macro_clock_pins {}
foreach master $kit_macros {
    set macros [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $macros]} { lappend macro_clock_pins {*}[get_pins -of_objects $macros -filter "name == clk"] }
}
foreach corner {slow fast} {
    set pins [dict get [::clock_arrival::sinks clk] $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set offsets {}
    foreach pin $macro_clock_pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(clk \^\) r \S+:(\S+)} $text -> late]} { lappend offsets [expr {$late - $mean}] }
    }
    if {[llength $offsets]} { puts $clock_report "clk $corner macros, late arrival less the registers' mean: [spread $offsets]" }
}

# slew at every clock pin of the tree and its sinks, worst over the corners
set clock_masters [lsort -unique [concat $cells_clock_buffers $cells_clock_inverters [lmap cell [get_lib_cells $cells_clock_gates] { get_name $cell }]]]
set worst 0.0
set worst_pin ""
set over 0
set clock_pins [all_registers -clock_pins]
foreach master $clock_masters {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $cells]} continue
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[sta::is_clock $pin]} { lappend clock_pins $pin }
    }
}
set clock_pins [lsort -unique $clock_pins]
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} { incr over }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $clock_report [format "clock pin slew, worst over the corners: %.1f ps at %s; %d of %d pins over %.0f ps" $worst $worst_pin $over [llength $clock_pins] $clock_slew_limit]
close $clock_report

with_output_to_variable skew { report_clock_skew -digits 1 }
with_output_to_variable hold_skew { report_clock_skew -hold -digits 1 }
set file [open $prefix.clock_skew.rpt w]
puts $file $skew
puts $file $hold_skew
close $file
