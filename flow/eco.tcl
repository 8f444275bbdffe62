source flow/load.tcl
source flow/$::env(DESIGN)/settings.tcl
source flow/$::env(DESIGN)/routing.tcl

read_db $::env(RESULTS)/5_2_route.odb

# Hold is repaired once more on the extracted wires, because the global routes under-estimate the short
# wires into the SRAM data pins, where the macros ask 50 ps of hold. The extraction is OpenROAD's of
# 5_2_route.def, made as sign-off makes its own (ECO_SPEF). The router's engine spreads the clock trunks'
# capacitance differently along their resistance and read the entry macros' write data 2 to 5 ps better
# than sign-off. The rules have one model, so one file serves both corners. It is read ahead of the
# constraints, whose port delays follow the tree's arrival.
source $kit_rc
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $kit_signal_layers -] -clock [join $kit_clock_layers -]
set block [ord::get_db_block]
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Setup is repaired here only where extraction reads an end under the global-route margin, and then only
# on the failing paths, since the global-route stage no longer resizes paths that met it there.
if {![info exists router_eco_setup_options]} { set router_eco_setup_options {} }
if {$setup_before < $margin_setup_grt} {
    repair_timing -setup -setup_margin $margin_setup_grt {*}$router_eco_setup_options
}

set_dont_use [get_lib_cells -quiet {*/BUF* */HB*}]
unset_dont_use $cells_hold
if {![info exists router_hold_options]} { set router_hold_options {} }
repair_timing -hold -hold_margin $margin_hold -setup_margin 0 {*}$router_hold_options
unset_dont_use [get_lib_cells -quiet {*/BUF* */HB*}]
set_dont_use $cells_dont_use
source flow/hold_ports.tcl
buffer_slow_delay_cells $cells_hold_slew_buffer $cells_hold

# Remapping in timing repair can hang logic straight on an input port beside its buffer (msi_did[3] and
# msi_did[9] on route-h1, where sign-off's port check failed), so such a port gets one buffer for all its loads.
set port_buffer BUFx4_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    puts "eco: buffer at input [$bterm getName]"
}

# only new, resized or moved cells move, into the room that the fill left
set added {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name]} {
        lappend added $inst
    } elseif {[dict get $existing $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend added $inst
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# every net of a new cell is routed again
set rerouted [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts [format "eco: %d cells added, %d resized or moved, %d nets routed again" [expr {[llength $added] - $resized}] \
    $resized [dict size $rerouted]]
global_route -end_incremental

filler_placement $cells_fill
global_connect
detailed_route -output_drc $::env(REPORTS)/5_3_eco.drc.rpt -bottom_routing_layer [lindex $kit_signal_layers 0] \
    -top_routing_layer [lindex $kit_signal_layers 1] -verbose 1
set antenna_count [check_antennas -report_file $::env(REPORTS)/5_3_eco.antenna.rpt]
if {$antenna_count > 0} { error "$antenna_count antenna violations after the ECO, where the kit has no rules" }

write_db $::env(RESULTS)/5_3_eco.odb
write_def $::env(RESULTS)/6_final.def
set physical_only [get_lib_cells -quiet [lmap cell [concat $cells_fill $kit_tap_cell] { string cat */ $cell }]]
write_verilog -remove_cells $physical_only $::env(RESULTS)/6_final.v

extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef
puts [format "eco: hold %.1f ps before, %.1f ps after; setup %.1f ps before, %.1f ps after, on extracted wires" \
    $hold_before [worst_slack -min] $setup_before [worst_slack -max]]
source flow/report.tcl
source flow/clock_report.tcl
source flow/ir.tcl
