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

# east, between the keep-out and the north row: axi
# Pins beside the north row's entry macro reached their registers over it, and took the worst setup paths.
set_io_pin_constraint -region right:$clear-[expr {$north_y - $macro_halo}] -pin_names [ports_matching {axi_*}]

# south, between the reverse-map block and the keep-out: the command stream, then the clock, reset
# and scan next to the keep-out. Pins stay off the macros' edges, since a pin under a reverse-map
# macro reaches its logic over the macro on M6 alone.
set south_x0 [expr {$reverse_map_x1 + $macro_halo + 2.0}]
set south_x1 [expr {$die_urx - $clear}]
set test_x0 [expr {$south_x1 - $test_pin_span}]
set_io_pin_constraint -region bottom:$south_x0-[expr {$test_x0 - 2.0}] -pin_names [ports_matching {cmd_*}]
set_io_pin_constraint -region bottom:$test_x0-$south_x1 -pin_names [ports_matching {clk rst_n scan_*}]

place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges -corner_avoidance 2
