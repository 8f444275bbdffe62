# technology, libraries at both corners, and the stage margins

source $::env(TECH_DIR)/kit.tcl
source flow/cells.tcl
source flow/margins.tcl
set_thread_count $::env(THREADS)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}

# slow for setup, fast for hold
define_corners slow fast
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $kit_fast_libs $kit_macro_libs] {
    read_liberty -corner fast $lib
}

# output budgets as sign-off's timer reads them
# Sign-off's timer counts an output's budget from its reference pin's late arrival for setup and early
# arrival for hold, without reconvergence credit. The router's timer takes the other arrival less the
# credit, which read outputs 39 ps tighter at setup and 25 ps at hold on the release layout. So here an
# output delay with a reference pin counts from that pin's arrivals as network latency instead, the slow
# corner's late one for -max and the fast corner's early one for -min. A number does not follow the
# tree as a pin does, so the delays are set again whenever the parasitics change.
set ::router_output_delays {}
set ::router_output_delays_held 0
rename set_output_delay ::router_set_output_delay
proc set_output_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} { return [uplevel 1 [list ::router_set_output_delay {*}$args]] }
    set pin [get_full_name [lindex $args $at+1]]
    set args [lreplace $args $at $at+1]
    set clock [get_name [get_clocks [lindex $args [lsearch -exact $args -clock]+1]]]
    set side [expr {"-min" in $args ? "min" : "max"}]
    set ports [lmap port [get_ports [lindex $args end]] { get_full_name $port }]
    set key [list $ports $side]
    dict set ::router_output_delays $key [list $clock $pin [lindex $args end-1]]
    if {!$::router_output_delays_held} { router_output_delays [list $key] }
}

# All arrivals are read before any delay is set, since each new delay makes the timer update again.
proc router_output_delays {{keys {}}} {
    if {![llength $keys]} { set keys [dict keys $::router_output_delays] }
    set settings {}
    foreach key $keys {
        lassign $key ports side
        lassign [dict get $::router_output_delays $key] clock pin delay
        lassign [expr {$side eq "max" ? {slow 1} : {fast 0}}] corner index
        with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at $pin at $corner"
        }
        set latency [lindex [list $early $late] $index]
        lappend settings [list $clock $side [expr {$delay - $latency}] $ports]
    }
    foreach setting $settings {
        lassign $setting clock side delay ports
        ::router_set_output_delay -clock $clock -network_latency_included -$side $delay [get_ports $ports]
    }
}

# a whole constraints file sets its output delays once, at its end
rename read_sdc ::router_read_sdc
proc read_sdc {args} {
    set ::router_output_delays_held 1
    set failed [catch {uplevel 1 [list ::router_read_sdc {*}$args]} message options]
    set ::router_output_delays_held 0
    if {$failed} { return -options $options $message }
    if {[dict size $::router_output_delays]} { router_output_delays }
}
foreach command {estimate_parasitics read_spef} {
    rename $command ::router_$command
    proc $command {args} [format {
        uplevel 1 [list ::router_%s {*}$args]
        router_output_delays
    } $command]
}

# settings of the router itself, kept with the tools
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
