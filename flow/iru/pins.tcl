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

# south, west of the keep-out: command stream, core clock and reset, scan
set_io_pin_constraint -region bottom:0-[expr {$die_width - $clear}] -pin_names [ports_matching {cmd_* clk rst_n scan_*}]

place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges -corner_avoidance 2
