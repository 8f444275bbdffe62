# The model writer keeps one clock-to-output path of each port (the longest), puts no derate into its
# checks, and gives the resets setup arcs without the tree's latency. Every arc is therefore written
# again from this session's own slacks, with each clock alone, no uncertainty and every port delay
# zero, so that a slack gives the arc. Liberty gives an arc one table for early and late paths (of
# two timing groups on one arc, the reader keeps one), so the slow model carries the longest
# clock-to-output paths and the fast model the shortest.

set output_side [dict get {SS max FF min} $corner]

# The session times the ports without drivers, and a top drives the model's lumped pin capacitance,
# where the netlist's driver sees an RC net. That moves its slacks against the netlist's by a few ps
# either way, so every arc is made MARGIN ps more pessimistic.
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0}]

source flow/handoff/ports.tcl
set classes [port_clocks $::env(HANDOFF_WORK)/[file rootname [file tail $::env(LIBERTY)]].effective.sdc]
set port_clock [dict get $classes clocks]
set inputs [dict get $classes inputs]
set outputs [dict get $classes outputs]
set resets [dict get $classes resets]
set periods [dict create]
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}

# each clock alone
set_clock_uncertainty 0 [all_clocks]
foreach launch [dict keys $periods] {
    foreach capture [dict keys $periods] {
        if {$launch ne $capture} { set_false_path -from [get_clocks $launch] -to [get_clocks $capture] }
    }
}
foreach port $inputs {
    set_input_delay 0 -clock [get_clocks [dict get $port_clock $port]] [get_ports $port]
}
foreach port $outputs {
    set_output_delay 0 -clock [get_clocks [dict get $port_clock $port]] [get_ports $port]
}

# setup and hold of the inputs
set arcs [dict create]
foreach port $inputs {
    set clock [dict get $port_clock $port]
    set period [dict get $periods $clock]
    foreach {type side} {setup_rising max hold_rising min} {
        set values {}
        foreach edge {rise fall} {
            set value [port_slack $port $side $edge]
            if {$value eq ""} continue
            lappend values $edge [expr {($side eq "max" ? $period - $value : -$value) + $margin}]
        }
        if {[llength $values]} { dict lappend arcs $port [list $clock $type $values] }
    }
}

# clock-to-output arcs at each load of the writer's tables
set written [read_file $::env(LIBERTY).written]
if {![regexp {lu_table_template\(\w+\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $written -> index]} {
    error "no load table in the written model"
}
set loads [lmap load [split $index ,] { string trim $load }]
set tables [dict create]
foreach load $loads {
    set_load $load [get_ports $outputs]
    foreach port $outputs {
        set period [dict get $periods [dict get $port_clock $port]]
        foreach edge {rise fall} {
            set value [port_slack $port $output_side $edge]
            if {$value eq ""} continue
            set arc [expr {$output_side eq "max" ? $period - $value + $margin : $value - $margin}]
            dict lappend tables [list $port cell_$edge] $arc
            dict lappend tables [list $port ${edge}_transition] [get_property [get_ports $port] slew_${output_side}_$edge]
        }
    }
}
foreach port $outputs {
    set table [dict create]
    foreach group {cell_rise rise_transition cell_fall fall_transition} {
        if {[dict exists $tables [list $port $group]]} { dict set table $group [dict get $tables [list $port $group]] }
    }
    if {[dict size $table]} { dict lappend arcs $port [list [dict get $port_clock $port] rising_edge $table] }
}

# recovery and removal of the resets, with the tree's latency in them
dict for {key slack} [reset_slacks $resets] {
    lassign $key port clock side edge
    set type [dict get {max recovery_rising min removal_rising} $side]
    set arc [expr {$side eq "max" ? [dict get $periods $clock] - $slack : -$slack}]
    dict set reset_arcs $port $clock $type $edge [expr {$arc + $margin}]
}
if {[info exists reset_arcs]} {
    dict for {port clocks} $reset_arcs {
        dict for {clock types} $clocks {
            dict for {type values} $types { dict lappend arcs $port [list $clock $type $values] }
        }
    }
}

# the written model with these arcs in place of its own
proc timing_group {indent clock type values} {
    set lines [list "${indent}timing() {" "$indent  related_pin : \"$clock\";" "$indent  timing_type : $type;"]
    if {$type eq "rising_edge"} {
        foreach group {cell_rise rise_transition cell_fall fall_transition} {
            if {![dict exists $values $group]} continue
            set numbers [join [lmap value [dict get $values $group] { format %.5f $value }] ,]
            lappend lines "$indent  $group\(port_load) {" "$indent    values(\"$numbers\");" "$indent  }"
        }
    } else {
        foreach {edge value} $values {
            lappend lines "$indent  ${edge}_constraint(scalar) {" "$indent    values(\"[format %.5f $value]\");" "$indent  }"
        }
    }
    lappend lines "$indent}"
    return $lines
}

set template [list "  lu_table_template(port_load) {" "    variable_1 : total_output_net_capacitance;" \
    "    index_1(\"[join $loads {, }]\");" "  }"]
set model {}
set pin ""
set skip 0
set replaced 0
foreach line [split $written "\n"] {
    if {$pin eq "" && [regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && ($name in $inputs || $name in $resets || $name in $outputs)} {
        set pin $name
        set depth 0
    }
    if {$pin eq ""} {
        if {[regexp {^\s*type \(} $line] && [llength $template]} {
            lappend model {*}$template
            set template {}
        }
        lappend model $line
        continue
    }
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    if {!$skip && [regexp {^\s*timing\(\) \{$} $line]} {
        set skip [expr {$depth + 1}]
    }
    set depth [expr {$depth + $opened - $closed}]
    if {$skip} {
        if {$depth < $skip} { set skip 0 }
        continue
    }
    if {$depth == 0} {
        if {[dict exists $arcs $pin]} {
            foreach arc [dict get $arcs $pin] {
                lappend model {*}[timing_group "$indent  " {*}$arc]
            }
            incr replaced
        }
        set pin ""
    }
    lappend model $line
}
if {[llength $template]} { error "no place for the load template in the written model" }

set counts [dict create]
dict for {port list} $arcs {
    foreach arc $list { dict incr counts [lindex $arc 1] }
}
puts "arcs: [llength $inputs] inputs, [llength $outputs] outputs, resets $resets, clock-to-output $output_side, $replaced pins rewritten, [join [lmap {type count} $counts { string cat $type " " $count }] {, }]"
if {$replaced != [dict size $arcs]} { error "[dict size $arcs] ports with arcs, but $replaced pins found in the written model" }
set stream [open $::env(LIBERTY) w]
puts -nonewline $stream [join $model "\n"]
close $stream
