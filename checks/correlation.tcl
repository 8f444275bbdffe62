# openroad -exit -no_init checks/correlation.tcl, with TECH_DIR, DESIGN, DEF (routed), SPEF (extracted, slow corner),
# SDC (functional), TABLE (fitted layer RC), ENDPOINTS (a list written for the record) and FIGURES set

source checks/verdict.tcl
source checks/routed_wires.tcl
set title "CORRELATION"
require $title {TECH_DIR DESIGN DEF SPEF SDC TABLE ENDPOINTS} {DEF SPEF SDC TABLE}
source $::env(TECH_DIR)/kit.tcl
source flow/$::env(DESIGN)/routing.tcl
set_thread_count 4

# slow corner only, as setup is judged there
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
source $kit_rc
source $::env(TABLE)

set routed {}
dict for {name wire} [routed_wires $block] {
    dict set routed [plain_name $name] [tcl::mathop::+ 0.0 {*}[dict values [dict get $wire lengths]]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The routed wires are removed so that the global router routes every net afresh, with the flow's settings.
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal [join $kit_signal_layers -] -clock [join $kit_clock_layers -]
dict for {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion

# net capacitance {name {total wire}} in fF, and setup slack {endpoint slack} in ps
set scene [sta::cmd_scene]
proc net_capacitances {} {
    global routed scene
    set found {}
    foreach net [get_nets *] {
        set name [plain_name [get_full_name $net]]
        if {![dict exists $routed $name] || [dict get $routed $name] < 20.0} continue
        dict set found $name [list [$net capacitance $scene max] [$net wire_capacitance $scene max]]
    }
    return $found
}
proc endpoint_slacks {} {
    set found {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e6} { dict set found [get_full_name $pin] $slack }
    }
    return $found
}

estimate_parasitics -global_routing
set estimated_caps [net_capacitances]
set estimated_slacks [endpoint_slacks]
set estimated_wns [worst_slack -max]

read_spef $::env(SPEF)
set extracted_caps [net_capacitances]
set extracted_slacks [endpoint_slacks]
set extracted_wns [worst_slack -max]

# capacitance of nets routed over 20 um, global-route estimate against extraction
set total_ratios {}
set wire_ratios {}
dict for {name values} $estimated_caps {
    if {![dict exists $extracted_caps $name]} continue
    lassign $values total wire
    lassign [dict get $extracted_caps $name] extracted_total extracted_wire
    if {$extracted_total <= 0 || $extracted_wire <= 0} continue
    lappend total_ratios [expr {$total / $extracted_total}]
    lappend wire_ratios [expr {$wire / $extracted_wire}]
}
say "Correlation at the slow corner, global-route estimate with $::env(TABLE) against $::env(SPEF)"
say "routed layout: $::env(DEF); global routes made afresh on its netlist"
say ""
say "net capacitance, [llength $total_ratios] nets routed over 20 um, pins and wire"
set median_total [median $total_ratios]
set within_total [within $total_ratios 0.10]
judge "median ratio within 5%" [expr {abs($median_total - 1.0) <= 0.05}] [format "%.4f" $median_total]
judge "95% of nets within 10%" [expr {$within_total >= 95.0}] [format "%.1f%% within 10%%" $within_total]
say [format "note  wire alone: median ratio %.3f, %.1f%% within 10%%" [median $wire_ratios] [within $wire_ratios 0.10]]
judge "nets compared" [expr {[llength $total_ratios] > 1000}] "[llength $total_ratios]"

# the 500 worst endpoints at global route, the same pins after extraction
set ranked [lsort -real -stride 2 -index 1 $estimated_slacks]
set worst {}
foreach {pin slack} $ranked {
    if {![dict exists $extracted_slacks $pin]} continue
    lappend worst $pin $slack [dict get $extracted_slacks $pin]
    if {[llength $worst] >= 1500} break
}
set largest 0.0
set largest_pin ""
set differences {}
set handle [open $::env(ENDPOINTS) w]
puts $handle "endpoint\tglobal_route_ps\textracted_ps\tdifference_ps"
foreach {pin estimated extracted} $worst {
    set difference [expr {$estimated - $extracted}]
    lappend differences $difference
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_pin $pin
    }
    puts $handle [format "%s\t%.1f\t%.1f\t%.1f" $pin $estimated $extracted $difference]
}
close $handle
say ""
say [format "setup slack, 500 worst endpoints at global route (WNS %.1f ps estimated, %.1f ps extracted)" $estimated_wns $extracted_wns]
set sorted [lsort -real $differences]
say [format "note  global route less extracted: min %.1f, median %.1f, max %.1f ps" [lindex $sorted 0] [median $differences] [lindex $sorted end]]
judge "500 endpoints compared" [expr {[llength $differences] == 500}] "[llength $differences]"
judge "every one within 30 ps of extracted" [expr {abs($largest) <= 30.0}] [format "largest %.1f ps at %s" $largest $largest_pin]

# the same on the 500 worst after extraction, for the record
set ranked [lsort -real -stride 2 -index 1 $extracted_slacks]
set largest_extracted 0.0
set counted 0
foreach {pin extracted} $ranked {
    if {![dict exists $estimated_slacks $pin]} continue
    set difference [expr {[dict get $estimated_slacks $pin] - $extracted}]
    if {abs($difference) > abs($largest_extracted)} { set largest_extracted $difference }
    if {[incr counted] >= 500} break
}
say [format "note  on the 500 worst extracted endpoints instead, the largest difference is %.1f ps" $largest_extracted]
finish $title
