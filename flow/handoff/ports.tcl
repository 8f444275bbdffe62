proc read_file {name} {
    set stream [open $name]
    set text [read $stream]
    close $stream
    return $text
}

# Each data port's clock, from the constraints as this session holds them. The unclocked inputs are
# the resets. An input held constant or read by nothing has the slack of its own arrival, which
# times nothing, so it is left out.
proc port_clocks {scratch} {
    write_sdc -no_timestamp $scratch
    set text [read_file $scratch]
    set clocks [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> clock port]} continue
        if {[dict exists $clocks $port] && [dict get $clocks $port] ne $clock} {
            error "$port has delays of [dict get $clocks $port] and $clock"
        }
        dict set clocks $port $clock
    }
    set constants [lmap {match port} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $text] { set port }]
    set sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

    set inputs {}
    set resets {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $sources || $name in $constants} continue
        if {![llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]} continue
        if {[dict exists $clocks $name]} { lappend inputs $name } else { lappend resets $name }
    }
    set outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![dict exists $clocks $name]} { error "output $name has no clock" }
        lappend outputs $name
    }
    return [dict create clocks $clocks inputs $inputs outputs $outputs resets $resets]
}

proc port_slack {port side edge} {
    set value [get_property [get_ports $port] slack_${side}_$edge]
    return [expr {$value eq "INF" || abs($value) > 1e20 ? "" : $value}]
}

# The reset pins are bounded without the clock's latency, which a timing model cannot hold. Here they
# are timed as clocked inputs of each clock in turn, with the other clock's registers false, which
# gives their recovery (max) and removal (min) slacks with the tree's latency in them.
proc reset_slacks {resets} {
    set slacks [dict create]
    if {![llength $resets]} { return $slacks }
    unset_path_exceptions -from [get_ports $resets]
    unset_path_exceptions -hold -from [get_ports $resets]
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch ne $capture} { set_false_path -from [get_clocks $launch] -to [get_clocks $capture] }
        }
    }
    foreach clock $clocks {
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $resets]
        foreach port $resets {
            foreach side {max min} {
                foreach edge {rise fall} {
                    set slack [port_slack $port $side $edge]
                    if {$slack ne ""} { dict set slacks [list $port $clock $side $edge] $slack }
                }
            }
        }
    }
    return $slacks
}
