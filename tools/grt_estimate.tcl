# laypnr, with TECH_DIR, DESIGN, RESULTS, SDC, THREADS and ESTIMATE (a folder) set: what the global-route
# stage's estimate makes of the final netlist on the global routes stored with it (estimate.spef, nets.tsv,
# endpoints.tsv, lengths.tsv)

source flow/load.tcl
source flow/$::env(DESIGN)/settings.tcl
source flow/$::env(DESIGN)/routing.tcl
set out $::env(ESTIMATE)
file mkdir $out

read_db $::env(RESULTS)/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit_rc
set_routing_layers -signal [join $kit_signal_layers -] -clock [join $kit_clock_layers -]
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# The database keeps the global-route stage's routes, and the ECO's incremental routes for the nets of
# its new cells, so those are priced rather than a fresh global route. A fresh route of release-d's
# netlist took net16560 229 um round the south pin rows, where the stage had routed it along them in
# 76 um, and its endpoint read 157 ps pessimistic.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no stored global route, among them [lrange $unrouted 0 4]"
}

# fill and routed wires go, so that only the global routes are priced
remove_fillers
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
}
estimate_parasitics -global_routing -spef_file $out/estimate.spef
file rename -force $out/estimate_slow.spef $out/estimate.spef
file delete $out/estimate_fast.spef

# Port budgets count from the register nearest the mean clock arrival, chosen when the constraints are
# read. Chosen before any wire, it was one 10 ps late on release-d's estimate, so they are read again here.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    set reference [lindex [at_mean_arrival $clock] end]
    if {$reference eq $clock} continue
    with_output_to_variable text { report_arrival -scene slow -digits 3 $reference }
    regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
    puts [format "estimate: port budgets of %s count from %s, late arrival %.1f ps at the slow corner" \
        [get_name $clock] [get_full_name $reference] $late]
}

# setup slack of every endpoint, and the parts of the 1,000 worst
source checks/path_parts.tcl
set slacks {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e6} { lappend slacks $pin $slack }
}
set ranked [lsort -real -stride 2 -index 1 $slacks]
set parts [path_parts [lmap {pin slack} [lrange $ranked 0 1999] { set pin }] $out/path.json]
set handle [open $out/endpoints.tsv w]
puts $handle "endpoint\tslack_ps\tarrival_ps\tlaunch_clock_ps\tcapture_clock_ps\tcrpr_ps\tsetup_ps"
foreach {pin slack} $ranked {
    set name [get_full_name $pin]
    set row [list $name [format %.3f $slack]]
    if {[dict exists $parts $name]} {
        foreach value [lrange [dict get $parts $name] 1 end] { lappend row [format %.3f [expr {$value * 1e12}]] }
    }
    puts $handle [join $row "\t"]
}
close $handle
file delete $out/path.json

# Each net's estimated length by layer: with one layer at 1 fF/um and the others at 0, the wire
# capacitance of the estimate is the net's length on that layer in um.
set names {}
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
    lappend nets [get_nets [$net getName]]
}
set pin_caps [lmap net $nets { expr {1e15 * [$net pin_capacitance $scene max]} }]
set wire_caps [lmap net $nets { expr {1e15 * [$net wire_capacitance $scene max]} }]
set estimate_layers {M2 M3 M4 M5 M6 M7}
proc unit_lengths {layers} {
    global nets scene
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set_layer_rc -layer $layer -capacitance [expr {$layer in $layers ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing
    lmap net $nets { expr {1e15 * [$net wire_capacitance $scene max]} }
}
set lengths [lmap layer $estimate_layers { unit_lengths [list $layer] }]

# the same routes priced from gcell centres, as OpenROAD's estimate does
set_global_route_estimate centers
set centres [unit_lengths $estimate_layers]
set_global_route_estimate taut

set handle [open $out/nets.tsv w]
puts $handle [join [concat {net clock pin_fF wire_fF} [lmap layer $estimate_layers { string cat $layer _um }] centres_um] "\t"]
for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    set row [list $name [expr {[[$block findNet $name] getSigType] eq "CLOCK"}]]
    lappend row [format %.4f [lindex $pin_caps $i]] [format %.4f [lindex $wire_caps $i]]
    foreach layer_lengths $lengths { lappend row [format %.3f [lindex $layer_lengths $i]] }
    lappend row [format %.3f [lindex $centres $i]]
    puts $handle [join $row "\t"]
}
close $handle

# total estimated length on the stored routes, and on fresh global routes with the stage's layer
# adjustments and without them
set handle [open $out/lengths.tsv w]
puts $handle "route\testimated_um"
puts $handle "stored global routes\t[format %.0f [tcl::mathop::+ 0.0 {*}[unit_lengths $estimate_layers]]]"
source $kit_rc
dict for {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out/congestion.rpt
report_wire_length -summary -global_route
puts $handle "fresh global route with the stage's layer adjustments\t[format %.0f [tcl::mathop::+ 0.0 {*}[unit_lengths $estimate_layers]]]"
foreach layer $estimate_layers {
    set_global_routing_layer_adjustment $layer 0.0
}
global_route -allow_congestion
puts $handle "fresh global route without layer adjustments\t[format %.0f [tcl::mathop::+ 0.0 {*}[unit_lengths $estimate_layers]]]"
close $handle
