source flow/load.tcl
source flow/$::env(DESIGN)/settings.tcl

read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $kit_signal_layers -] -clock [join $kit_clock_layers -]
set_dont_use $cells_dont_use
unset_case_analysis [get_ports scan_en]

# tree of clock buffers and inverters, the clock gates as they stand
clock_tree_synthesis -buf_list [concat $cells_clock_buffers $cells_clock_inverters] -root_buf $cells_clock_root \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -no_gate_clones

# buffer at each clock pin
# The tree builder can stand a root buffer some 50 um into the core, and over that wire the input driver
# of the constraints breaks the clock-path slew limit. A buffer at the pin drives the wire instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster $cells_clock_root]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set name [get_name $port]
        set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
        insert_buffer -buffer_cell $cells_clock_root -net $name -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name clkbuf_pin_$name -net_name clknet_pin_$name
    }
}

# Port budgets count from the registers' mean arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# repair at both corners on the real tree
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $margin_setup_cts
unset_case_analysis [get_ports scan_en]

# Hold is repaired with delay cells alone, so every other buffer is barred for this step.
# scan_en stays free here, so that the shift paths get their hold repair too.
set_dont_use [get_lib_cells -quiet {*/BUF* */HB*}]
unset_dont_use $cells_hold
source flow/hold_ports.tcl
repair_port_hold $margin_hold $margin_setup_cts $cells_hold_port $cells_hold_port_setup_cost
repair_timing -hold -hold_margin $margin_hold -setup_margin $margin_setup_cts
unset_dont_use [get_lib_cells -quiet {*/BUF* */HB*}]
set_dont_use $cells_dont_use

detailed_placement
check_placement -verbose

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def

estimate_parasitics -placement
source flow/report.tcl
source flow/clock_report.tcl
