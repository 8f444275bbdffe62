# sta -no_splash -exit checks/clock_slew.tcl, with TECH_DIR, DESIGN, NETLIST (routed), SPEF, CORNER (SS or FF),
# MODE, SDC and FIGURES set

source checks/verdict.tcl
set title "CLOCK SLEW"
require $title {TECH_DIR DESIGN NETLIST SPEF CORNER MODE SDC} {NETLIST SPEF SDC}
source $::env(TECH_DIR)/kit.tcl

set corner $::env(CORNER)
set libs [dict get [dict create SS $kit_slow_libs FF $kit_fast_libs] $corner]
foreach lib [concat $libs $kit_macro_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# The SDC's clock-path limits are taken as it sets them, whichever way it names the clocks.
set limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_as_read
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [sta::get_name $clock]
        if {![dict exists $::limits $name] || $slew < [dict get $::limits $name]} { dict set ::limits $name $slew }
    }
    ::sta::set_slew_limit_clk_as_read $clock $rise_fall $path_type $min_max $slew
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

say "Clock-path slew, $::env(MODE) mode at $corner, on $::env(NETLIST) with $::env(SPEF)"
judge "the SDC limits clock-path slew" [expr {[dict size $limits] > 0}] \
    [expr {[dict size $limits] ? "[dict size $limits] clocks" : "no set_max_transition -clock_path in $::env(SDC)"}]
dict for {clock limit} $limits {
    say [format "limit %s %.1f ps" $clock [sta::time_sta_ui $limit]]
}

# every pin that the clocks reach, from the ports through buffers, inverters and gates to the clock pins
set pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { lappend pins $pin }
}
foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin_error port $port]]} { lappend pins [sta::get_port_pin_error port $port] }
}
set worst {}
set over {}
set judged 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    set limit ""
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $limits $name]} {
            set value [sta::time_sta_ui [dict get $limits $name]]
            if {$limit eq "" || $value < $limit} { set limit $value }
        }
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
    }
    if {$limit eq ""} continue
    incr judged
    if {$slew > $limit} { lappend over [format "%s %.1f ps" [get_full_name $pin] $slew] }
}
dict for {clock value} $worst {
    lassign $value slew pin
    say [format "%-8s worst %.1f ps at %s" $clock $slew $pin]
}
say "clock tree pins: [llength $pins], $judged under a limit"
judge "clock tree found" [expr {[llength $pins] > 0}] "[llength $pins] pins"
judge "every clock tree pin under a limit" [expr {$judged == [llength $pins]}] "$judged of [llength $pins]"
judge "every clock tree pin within its limit" [expr {[llength $over] == 0}] \
    "[llength $over] over [join [lrange $over 0 4] {, }]"
finish $title
