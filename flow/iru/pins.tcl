# pins by interface and side

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
set clear [expr {$keepout_size + 2.0}]

# west: intake and its clock and reset
set_io_pin_constraint -region left:* -pin_names [ports_matching {msi_* fab_clk fab_rst_n}]

# north: interrupts and events
set_io_pin_constraint -region top:* -pin_names [ports_matching {irq_* evt_*}]

# east, north of the keep-out: axi
set_io_pin_constraint -region right:$clear-$die_height -pin_names [ports_matching {axi_*}]

# south, west of the keep-out, only where no macro stands on the edge: a pin under a reverse-map macro
# reached its logic over the macro on M6 alone, and those wires overflowed the edge's gcells.
# The command stream takes the widest gap, beside the command decode; the clock, reset and scan
# take the one next to the keep-out.
set edge_macros [lsort -real -index 0 [lmap inst [dict values $reverse_maps] {
    list [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $macro_halo}]
}]]
set gaps {}
set from $die_llx
foreach macro [concat $edge_macros [list [list [expr {$die_urx - $clear}] $die_urx]]] {
    lassign $macro low high
    if {$low - $from > 2.0} { lappend gaps [list $from $low] }
    set from [expr {max($from, $high)}]
}
set command_gap [lindex [lsort -real -decreasing -index 0 [lmap gap $gaps { list [expr {[lindex $gap 1] - [lindex $gap 0]}] {*}$gap }]] 0]
set test_gap [lindex $gaps end]
set_io_pin_constraint -region bottom:[lindex $command_gap 1]-[lindex $command_gap 2] -pin_names [ports_matching {cmd_*}]
set_io_pin_constraint -region bottom:[lindex $test_gap 0]-[lindex $test_gap 1] -pin_names [ports_matching {clk rst_n scan_*}]

place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges -corner_avoidance 2
