# The physical netlist must hold every instance of the layout. Those that no Liberty knows must be
# physical-only, joined to the supplies alone.

source $::env(TECH_DIR)/kit.tcl
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set instances [get_cells *]
set physical_only 0
set misjoined {}
foreach instance $instances {
    if {[get_property $instance liberty_cell] ne "NULL"} continue
    incr physical_only
    foreach pin [get_pins -of_objects $instance] {
        if {[get_name [get_nets -of_objects $pin]] ni {VDD VSS}} { lappend misjoined [get_full_name $pin] }
    }
}
set supplies [lsort [lmap port [get_ports -quiet {VDD VSS}] { get_name $port }]]

set result [format "netlist: %d instances, %d of them physical-only, supply ports %s; the layout has %d" \
    [llength $instances] $physical_only [join $supplies ,] $::env(COMPONENTS)]
puts $result
if {[llength $instances] != $::env(COMPONENTS)} { error "the physical netlist and the layout differ in instances" }
if {[llength $misjoined]} { error "[llength $misjoined] pins of cells without Liberty are on signals: [lrange $misjoined 0 4]" }
if {$supplies ne {VDD VSS}} { error "the physical netlist has supply ports {$supplies}, not VDD and VSS" }
set stream [open $::env(RESULT) w]
puts $stream $result
close $stream
