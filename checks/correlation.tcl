# openroad -exit -no_init checks/correlation.tcl, with TECH_DIR, DESIGN, DEF (routed), SPEF (extracted, slow
# corner), SDC (functional), ESTIMATE (the folder of make grt-estimate), ENDPOINTS (a list written for the
# record) and FIGURES set

source checks/verdict.tcl
source checks/routed_wires.tcl
source checks/path_parts.tcl
set title "CORRELATION"
require $title {TECH_DIR DESIGN DEF SPEF SDC ESTIMATE ENDPOINTS} {DEF SPEF SDC}
foreach name {nets.tsv endpoints.tsv lengths.tsv estimate.spef} {
    if {![file readable $::env(ESTIMATE)/$name]} { judge "input $name" 0 "$::env(ESTIMATE)/$name is missing" }
}
if {$failures} { finish $title }
source $::env(TECH_DIR)/kit.tcl
set_thread_count 4
set layers {M2 M3 M4 M5 M6 M7}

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

# routed length by layer, and the half perimeter of the pins of short signal nets
set routed {}
dict for {name wire} [routed_wires $block] {
    dict set routed [plain_name $name] [dict get $wire lengths]
}
set half_perimeters {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 3} continue
    set name [plain_name [$net getName]]
    if {![dict exists $routed $name] || [tcl::mathop::+ 0.0 {*}[dict values [dict get $routed $name]]] < 20.0} continue
    set boxes [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
    if {[llength $boxes] < 2} continue
    set xs [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2.0} }]
    set ys [lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2.0} }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    dict set half_perimeters $name [expr {$span / [$block getDbUnitsPerMicron]}]
}

# the global-route stage's view of the same netlist, from the router
set estimated {}
set handle [open $::env(ESTIMATE)/nets.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    dict set estimated [plain_name [lindex $fields 0]] [lrange $fields 1 end]
}
close $handle
set estimated_ends {}
set handle [open $::env(ESTIMATE)/endpoints.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    lappend estimated_ends [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
set route_totals {}
set handle [open $::env(ESTIMATE)/lengths.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lappend route_totals {*}[split $line "\t"]
}
close $handle

# Sign-off's order: the extraction, then the constraints, whose port budgets count from the register
# nearest the mean clock arrival on it. The extraction is read again before it is timed, as sign-off does,
# since the timer keeps each net's reduced model from the first.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set references {}
foreach clock [all_clocks] {
    set words [at_mean_arrival $clock]
    if {[llength $words] > 2} { dict set references [get_name $clock] [lindex $words end] }
}
proc reference_arrivals {} {
    global references
    dict map {clock pin} $references { get_property $pin arrival_max_rise }
}

# checks as sign-off's timing session enables them
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set scene [sta::cmd_scene]
set scratch [file rootname $::env(ENDPOINTS)].json

# the 500 worst endpoints of the estimate, in the router's own timing
set worst {}
foreach {name values} [lsort -real -stride 2 -index {1 0} $estimated_ends] {
    set pin [expr {[llength [get_pins -quiet $name]] ? [get_pins $name] : [get_ports -quiet $name]}]
    if {$pin eq ""} continue
    lappend worst $pin $values
    if {[llength $worst] >= 1200} break
}
proc timed_parts {} {
    global worst scratch
    set parts [path_parts [lmap {pin values} $worst { set pin }] $scratch]
    lmap {pin values} $worst {
        set name [get_full_name $pin]
        if {[dict exists $parts $name]} {
            lmap value [dict get $parts $name] { expr {$value * 1e12} }
        } else {
            list [get_property $pin slack_max]
        }
    }
}

# the estimate's own parasitics in this timer, to tell the two timers apart
read_spef $::env(ESTIMATE)/estimate.spef
set timer_parts [timed_parts]
set estimate_arrivals [reference_arrivals]

read_spef $::env(SPEF)
set extracted_parts [timed_parts]
set extracted_arrivals [reference_arrivals]
set extracted_wns [worst_slack -max]
set extracted_caps {}
foreach net [get_nets *] {
    dict set extracted_caps [plain_name [get_full_name $net]] [list [expr {1e15 * [$net capacitance $scene max]}] [expr {1e15 * [$net wire_capacitance $scene max]}]]
}
file delete $scratch

# capacitance of nets routed over 20 um: estimate against extraction, and each net's error split into
# length (the estimate's against the routed wire) and capacitance per length
set rows {}
dict for {name values} $estimated {
    if {![dict exists $routed $name] || ![dict exists $extracted_caps $name]} continue
    set routed_length [tcl::mathop::+ 0.0 {*}[dict values [dict get $routed $name]]]
    if {$routed_length < 20.0} continue
    lassign $values clock pin_cap wire_cap
    set layer_lengths [lrange $values 3 8]
    set estimated_length [tcl::mathop::+ 0.0 {*}$layer_lengths]
    lassign [dict get $extracted_caps $name] extracted_total extracted_wire
    if {$extracted_total <= 0 || $extracted_wire <= 0 || $estimated_length <= 0} continue
    set length_ratio [expr {$estimated_length / $routed_length}]
    set wire_ratio [expr {$wire_cap / $extracted_wire}]
    lappend rows [list $name $clock [expr {($pin_cap + $wire_cap) / $extracted_total}] $wire_ratio $length_ratio \
        [expr {$wire_ratio / $length_ratio}] $routed_length $estimated_length [lindex $values 9]]
}
set total_ratios [lmap row $rows { lindex $row 2 }]
set median_total [median $total_ratios]
set within_total [within $total_ratios 0.10]
say "Correlation at the slow corner: the global-route stage's estimate of the final netlist against $::env(SPEF)"
say "routed layout: $::env(DEF); estimate: $::env(ESTIMATE)"
say ""
say "net capacitance, [llength $rows] nets routed over 20 um, pins and wire"
judge "median ratio within 5%" [expr {abs($median_total - 1.0) <= 0.05}] [format "%.4f" $median_total]
judge "95% of nets within 10%" [expr {$within_total >= 95.0}] [format "%.1f%% within 10%%" $within_total]
judge "nets compared" [expr {[llength $rows] > 1000}] "[llength $rows]"
say ""
say "wire capacitance, estimate over extraction = length ratio x capacitance per um ratio (medians, share within 10%)"
say [format "%-7s %6s %16s %16s %16s" nets count "wire" "length" "per um"]
foreach class {0 1} label {signal clock} {
    set chosen [lsearch -all -inline -index 1 $rows $class]
    if {![llength $chosen]} continue
    set line [format "%-7s %6d" $label [llength $chosen]]
    foreach column {3 4 5} {
        set ratios [lmap row $chosen { lindex $row $column }]
        append line [format " %8.3f %6.1f%%" [median $ratios] [within $ratios 0.10]]
    }
    say $line
}

# where the length goes, by layer and for nets whose shortest route is known
say ""
say "wire length by layer, um, on every net: routed, and the estimate's routes"
foreach layer $layers {
    set routed_totals($layer) 0.0
    set estimated_totals($layer) 0.0
}
dict for {name lengths} $routed {
    dict for {layer length} $lengths {
        if {$layer in $layers} { set routed_totals($layer) [expr {$routed_totals($layer) + $length}] }
    }
}
dict for {name values} $estimated {
    foreach layer $layers length [lrange $values 3 8] {
        set estimated_totals($layer) [expr {$estimated_totals($layer) + $length}]
    }
}
set all_routed 0.0
set all_estimated 0.0
foreach layer $layers {
    set routed_total $routed_totals($layer)
    set estimated_total $estimated_totals($layer)
    say [format "%-4s %10.0f %10.0f  %+6.1f%%" $layer $routed_total $estimated_total [expr {100.0 * ($estimated_total / $routed_total - 1.0)}]]
    set all_routed [expr {$all_routed + $routed_total}]
    set all_estimated [expr {$all_estimated + $estimated_total}]
}
say [format "%-4s %10.0f %10.0f  %+6.1f%%" all $all_routed $all_estimated [expr {100.0 * ($all_estimated / $all_routed - 1.0)}]]
set centres_total [tcl::mathop::+ 0.0 {*}[lmap {name values} $estimated { lindex $values 9 }]]
say [format "note  priced from gcell centres, the same routes are %.0f um (%+.1f%% on routed)" $centres_total \
    [expr {100.0 * ($centres_total / $all_routed - 1.0)}]]
foreach {route total} $route_totals {
    say [format "note  estimated length, %s: %.0f um" $route $total]
}
set short {}
foreach row $rows {
    set name [lindex $row 0]
    if {![dict exists $half_perimeters $name] || [dict get $half_perimeters $name] <= 0} continue
    set shortest [dict get $half_perimeters $name]
    lappend short [list [expr {[lindex $row 6] / $shortest}] [expr {[lindex $row 7] / $shortest}] [expr {[lindex $row 8] / $shortest}]]
}
if {[llength $short]} {
    say [format "note  %d signal nets of two or three pins, over their shortest route: routed %.3f, estimate %.3f, gcell centres %.3f (medians)" \
        [llength $short] [median [lmap row $short { lindex $row 0 }]] [median [lmap row $short { lindex $row 1 }]] [median [lmap row $short { lindex $row 2 }]]]
}

# setup slack of the 500 worst endpoints: the router's estimate against extraction, split into parts
set names {slack launch data capture crpr setup}
proc split_parts {parts} {
    if {[llength $parts] < 6} { return [list [lindex $parts 0]] }
    lassign $parts slack arrival launch capture crpr setup
    list $slack $launch [expr {$arrival - $launch}] $capture $crpr $setup
}
set differences {}
set part_differences {}
set timer_differences {}
set largest 0.0
set largest_row {}
set handle [open $::env(ENDPOINTS) w]
puts $handle [join [concat endpoint [lmap name $names { string cat estimate_ $name _ps }] [lmap name $names { string cat extracted_ $name _ps }] timer_slack_ps] "\t"]
set counted 0
foreach {pin values} $worst estimate_parts $timer_parts extracted $extracted_parts {
    if {$counted >= 500} break
    if {[lindex $extracted 0] eq "" || abs([lindex $extracted 0]) > 1e6} continue
    incr counted
    # The two timers differ on whether an input delay that counts from a clock pin has a launch clock
    # path; where one has none, the launch goes into the data path on both sides.
    if {[llength $values] == 6 && [llength $extracted] == 6 && ([lindex $values 2] == 0.0 || [lindex $extracted 2] == 0.0)} {
        lset values 2 0.0
        lset extracted 2 0.0
    }
    # The router gives an output's reference arrival as network latency inside the output delay, where
    # this timer takes it as the capture clock, so it goes into the setup part on both sides. A delay bound
    # that ignores clock latency (the reset inputs) counts no capture clock, though this timer reports one.
    if {[llength $values] == 6 && [llength $extracted] == 6 && ([lindex $values 3] == 0.0 || [lindex $extracted 3] == 0.0)} {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            lset values 5 [expr {[lindex $values 5] - [lindex $values 3]}]
            lset extracted 5 [expr {[lindex $extracted 5] - [lindex $extracted 3]}]
        }
        lset values 3 0.0
        lset extracted 3 0.0
    }
    set extracted [split_parts $extracted]
    set estimate [split_parts $values]
    set difference [expr {[lindex $estimate 0] - [lindex $extracted 0]}]
    lappend differences $difference
    lappend timer_differences [expr {[lindex $estimate 0] - [lindex [split_parts $estimate_parts] 0]}]
    if {[llength $estimate] == 6 && [llength $extracted] == 6} {
        lappend part_differences [lmap a $estimate b $extracted { expr {$a - $b} }]
    }
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_row [list [get_full_name $pin] $estimate $extracted]
    }
    set columns [list [get_full_name $pin]]
    foreach parts [list $estimate $extracted] {
        foreach index {0 1 2 3 4 5} {
            set value [lindex $parts $index]
            lappend columns [expr {$value eq "" ? "" : [format %.1f $value]}]
        }
    }
    lappend columns [format %.1f [lindex [split_parts $estimate_parts] 0]]
    puts $handle [join $columns "\t"]
}
close $handle
set sorted [lsort -real $differences]
say ""
say [format "setup slack, 500 worst endpoints at global route (WNS %.1f ps estimated, %.1f ps extracted)" \
    [lindex $estimated_ends 1 0] $extracted_wns]
say [format "note  estimate less extracted: min %.1f, median %.1f, max %.1f ps" [lindex $sorted 0] [median $differences] [lindex $sorted end]]
set apart 0
set parasitics_apart 0
foreach difference $differences timer $timer_differences {
    if {abs($difference) > 30.0} { incr apart }
    if {abs($difference - $timer) > 30.0} { incr parasitics_apart }
}
say "note  $apart of them more than 30 ps apart, $parasitics_apart once the two timers' own difference is taken out"
judge "500 endpoints compared" [expr {[llength $differences] == 500}] "[llength $differences]"
judge "every one within 30 ps of extracted" [expr {abs($largest) <= 30.0}] [format "largest %.1f ps at %s" $largest [lindex $largest_row 0]]
say ""
say "estimate less extracted by part of the path, ps ([llength $part_differences] endpoints with a timed path; slack = capture + crpr - launch - data - setup + period)"
say [format "%-8s %8s %8s %8s" part min median max]
foreach name $names index {0 1 2 3 4 5} {
    if {![llength $part_differences]} break
    set values [lsort -real [lmap row $part_differences { lindex $row $index }]]
    say [format "%-8s %8.1f %8.1f %8.1f" $name [lindex $values 0] [median $values] [lindex $values end]]
}
if {[llength [lindex $largest_row 1]] == 6 && [llength [lindex $largest_row 2]] == 6} {
    say "worst endpoint [lindex $largest_row 0], estimate and extracted:"
    foreach name $names a [lindex $largest_row 1] b [lindex $largest_row 2] {
        say [format "  %-8s %8.1f %8.1f" $name $a $b]
    }
}
set sorted [lsort -real $timer_differences]
say [format "note  the router's timer less this one on the same estimated parasitics: min %.1f, median %.1f, max %.1f ps" \
    [lindex $sorted 0] [median $timer_differences] [lindex $sorted end]]
dict for {clock pin} $references {
    say [format "note  %s port budgets count from %s here, late arrival %.1f ps estimated, %.1f ps extracted" \
        $clock [get_full_name $pin] [dict get $estimate_arrivals $clock] [dict get $extracted_arrivals $clock]]
}
finish $title
