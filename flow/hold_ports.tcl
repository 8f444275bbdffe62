# hold at the input ports, mended on the branch that needs it
# With a minimum input delay of 0, a port path must carry about 44 ps before its capture register. The
# timer's own repair puts that delay near the port (or makes the port buffer a delay cell), where every
# branch of the port pays for it at setup. Here each end that misses gets a delay cell at the pin nearest
# to it on its path where setup has room for the cell, so only the short branch is slowed.
# Ends that no pin can take are left to the general repair that follows. scan_en is left out, because
# its buffer tree is shared by every scan flop, where one delay serves all.
proc repair_port_hold {hold_margin setup_margin cell setup_cost {rounds 6}} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne "scan_en"} { lappend inputs $port }
    }
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set path_ends [find_timing_paths -path_delay min -from $inputs -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 1]
        set placed [dict create]
        set left 0
        foreach path_end $path_ends {
            set pins [[$path_end path] pins]
            set chosen ""
            for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
                set pin [lindex $pins $index]
                if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} continue
                if {[get_property $pin slack_max] < $setup_margin + $setup_cost} continue
                set chosen $pin
                break
            }
            if {$chosen eq ""} {
                incr left
                continue
            }
            dict set placed [get_full_name $chosen] $chosen
        }

        # one cell a pin a round, since ends that share a pin share its delay
        dict for {name pin} $placed {
            insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_port -net_name hold_port
        }
        set count [dict size $placed]
        incr total $count
        puts [format "hold ports: round %d, %d ends under %.1f ps, %d delay cells, %d ends without room" \
            $round [llength $path_ends] $hold_margin $count $left]
        if {$count == 0} break
    }
    return $total
}

# A delay cell from hold repair can be left driving a long net, as on the second-stage write data, where
# one cell fed the pins of four macros and its output reached 425 ps at SS against the library's 320. The
# repair does not judge slew, and a slew repair could resize the cell into a faster one, so each delay
# cell over its limit gets a buffer on its output, which only adds delay to its path.
proc buffer_slow_delay_cells {cell delay_cells} {
    set text [with_output_to_variable report { report_check_types -max_slew -violators }]
    set count 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ni $delay_cells} continue
        set net [get_nets -of_objects [get_pins $inst_name/$pin_name]]
        set box [$inst getBBox]
        insert_buffer -buffer_cell $cell -net $net -buffer_name hold_slew -net_name hold_slew \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        incr count
    }
    puts "hold slew: $count delay cells over their slew limit given a buffer"
    return $count
}
