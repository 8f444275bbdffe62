# abstract and netlists of the final layout, from its DEF

source $::env(TECH_DIR)/kit.tcl
source flow/$::env(DESIGN)/settings.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set out $::env(HANDOFF)

# netlist without the cells that have no signal pin (fill, decap and taps)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
        if {![llength $signals]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out/$::env(DESIGN).v

# supply pins: the mesh on the top layer, where the chip's bumps land; the physical netlist has them as ports
set supply_layer [[ord::get_db_tech] findLayer [lindex $kit_power_layers end]]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set pin [odb::dbBPin_create $term]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $supply_layer} continue
            odb::dbBox_create $pin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    $pin setPlacementStatus FIRM
    puts "layout: [$net getName] pin of [llength [$pin getBoxes]] shapes on [$supply_layer getName]"
}
write_verilog -include_pwr_gnd $out/$::env(DESIGN)_physical.v

# The keep-out's routing blockages only kept this block's router off M1 to M4 there. In the abstract
# that square must stay open on those layers, since the chip routes the process monitor through it.
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $keepout_layers} { odb::dbObstruction_destroy $obstruction }
}

set abstract $::env(HANDOFF_WORK)/abstract.lef
write_abstract_lef $abstract

# Obstructions are kept on the routing layers under the supply pins only. The tool also lists the
# cells' implant layers, and on the top layer it would cover the pins themselves.
set obstruction_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$supply_layer getRoutingLevel]} {
        lappend obstruction_layers [$layer getName]
    }
}
set input [open $abstract]
set output [open $out/$::env(DESIGN).lef w]
set section ""
set keep 1
while {[gets $input line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} { set section OBS }
    if {$section eq "OBS" && [lindex $words 0] eq "LAYER"} { set keep [expr {[lindex $words 1] in $obstruction_layers}] }
    if {$section eq "OBS" && [lindex $words 0] eq "END"} { set section ""; set keep 1 }
    if {$keep} { puts $output $line }
    # copies of the block may be placed mirrored or turned
    if {[lindex $words 0] eq "SIZE"} { puts $output "  SYMMETRY X Y ;" }
}
close $input
close $output
