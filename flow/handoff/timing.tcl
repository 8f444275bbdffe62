# Every port's worst setup and hold slack at one corner. With the committed constraints it records the
# clock arrivals that their port delays count from. With the hand-off constraints it compares each slack
# with that record: the netlist and extraction must give it to the 0.001 ps that the numbers are written
# with, the timing model within TOLERANCE ps.

source flow/handoff/design.tcl
source flow/handoff/ports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model's arcs hold the block's derates already, so its instance is timed without more.
if {[info exists ::env(MODEL)]} {
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$::env(DESIGN)]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$::env(DESIGN)]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# An input that nothing reads has a slack of its own arrival, which means nothing, so it is left out.
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend ports $port
}
set slacks [dict create]
foreach side {max min} {
    dict set slacks all $side [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    foreach port $ports {
        set slack [get_property $port slack_$side]
        if {$slack ne "INF"} { dict set slacks [get_full_name $port] $side [format %.3f $slack] }
    }
}
# the register that each clock's port delays count from, as the timer holds it
if {[info exists ::env(ARRIVALS)]} {
    set effective $::env(ARRIVALS).sdc
    write_sdc -no_timestamp $effective
    set stream [open $effective]
    set text [read $stream]
    close $stream
    set references [dict create]
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin 1
    }
    set record [open $::env(ARRIVALS) w]
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} { error "$clock port delays count from [dict size $pins] registers" }
        set pin [get_pins [dict keys $pins]]
        puts $record [list $clock [get_full_name $pin] [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise] [mean_clock_arrival $clock]]
    }
    close $record
}

# the resets timed by each clock, as a model holds them, under the name port@clock
set resets [dict get [port_clocks $::env(HANDOFF_WORK)/[pid]_effective.sdc] resets]
file delete $::env(HANDOFF_WORK)/[pid]_effective.sdc
dict for {key slack} [reset_slacks $resets] {
    lassign $key port clock side
    set name $port@$clock
    if {![dict exists $slacks $name $side] || $slack < [dict get $slacks $name $side]} {
        dict set slacks $name $side [format %.3f $slack]
    }
}

set table [open $::env(SLACKS) w]
dict for {port sides} $slacks {
    dict for {side slack} $sides { puts $table [list $port $side $slack] }
}
close $table

if {[info exists ::env(REFERENCE)]} {
    set failures {}

    # netlist: every instance has a timing view; extraction: every driver with a load is annotated
    if {![info exists ::env(MODEL)]} {
        set unlinked [llength [lmap instance [get_cells *] { if {[get_property $instance liberty_cell] ne "NULL"} continue; set instance }]]
        if {$unlinked} { lappend failures "$unlinked instances without Liberty" }
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set loaded {}
        foreach name [lrange [split $annotation "\n"] 1 end] {
            set name [string trim $name]
            if {$name eq "" || [string match Found* $name]} continue
            set net [expr {[string first / $name] < 0 ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
        }
        if {[llength $loaded]} { lappend failures "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 4]" }
    }

    # A model is held on the check that it is made for, the slow one on setup and recovery, the fast
    # one on hold and removal: within TOLERANCE of the netlist and never optimistic. Its other side,
    # and the resets under their bound without latency, are only reported.
    set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.002}]
    set model [info exists ::env(MODEL)]
    set own [dict get {SS max FF min} $corner]
    set reference [dict create]
    foreach line [split [string trim [read_file $::env(REFERENCE)]] "\n"] {
        dict set reference {*}$line
    }
    if {$model} {
        dict unset reference all
        dict unset slacks all
    }
    set compared 0
    set differences {}
    set range [dict create]
    dict for {port sides} $reference {
        if {$port eq "all"} {
            set kind all
        } elseif {[string match *@* $port]} {
            set kind reset
        } elseif {$port in $resets} {
            set kind unclocked
        } else {
            set kind [get_property [get_ports $port] direction]
        }
        dict for {side expected} $sides {
            incr compared
            if {![dict exists $slacks $port $side]} {
                lappend differences "$port $side unconstrained"
                continue
            }
            set difference [expr {[dict get $slacks $port $side] - $expected}]
            set label [expr {$kind eq "reset" ? [dict get {max recovery min removal} $side] : "$kind,$side"}]
            if {![dict exists $range $label]} { dict set range $label [list $difference $difference] }
            lassign [dict get $range $label] low high
            dict set range $label [list [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
            if {$model && ($side ne $own || $kind eq "unclocked")} continue
            if {abs($difference) > $tolerance} {
                lappend differences "$port $side [format %+.3f $difference]"
            } elseif {$model && $difference > 0.001} {
                lappend differences "$port $side [format %+.3f $difference] optimistic"
            }
        }
    }
    set extra [expr {[llength [concat {*}[dict values $slacks]]] / 2 - $compared}]
    if {$extra} { lappend failures "[expr {$compared + $extra}] slacks against $compared in the reference" }
    if {[llength $differences]} { lappend failures "[llength $differences] of $compared slacks differ: [lrange $differences 0 4]" }

    set ranges [join [lmap {label bounds} $range { format "%s %+.3f to %+.3f" $label {*}$bounds }] ", "]
    set held [expr {$model ? "[dict get {max {setup and recovery} min {hold and removal}} $own] within $tolerance ps and never optimistic" : "within $tolerance ps"}]
    set result [format "%s at %s: %d port slacks compared, %s, differences (%s)" \
        [file tail [expr {$model ? $::env(MODEL) : $::env(SDC)}]] $corner $compared $held $ranges]
    puts $result
    if {[llength $failures]} { error [join $failures "; "] }
    set stream [open $::env(RESULT) w]
    puts $stream $result
    close $stream
}
