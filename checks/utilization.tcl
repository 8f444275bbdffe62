# openroad -exit -no_init checks/utilization.tcl, with TECH_DIR, DESIGN, NETLIST (synthesized), DEF (floorplan) and FIGURES set

source checks/verdict.tcl
set title "UTILIZATION"
require $title {TECH_DIR DESIGN NETLIST DEF} {NETLIST DEF}
source $::env(TECH_DIR)/kit.tcl
source flow/cells.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Cells of the synthesized netlist, with each flop at the size of the scan flop that replaces it in the floorplan,
# as the floorplan sizes its core. The netlist is read as text, since the floorplan already holds the design.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set unknown {}
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s+([A-Za-z]\w*)\s+(\S+)\s*\($} $line -> name instance]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        lappend unknown $name
        continue
    }
    if {[dict exists $cells_scan_swap $name]} {
        set master [$db findMaster [dict get $cells_scan_swap $name]]
        incr flops
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    incr cells
}
close $handle

# core of the floorplan less the keep-out's share of it
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} { set keepout_area [expr {$keepout_area + [um $dx] * [um $dy]}] }
}
set usable [expr {$core_area - $keepout_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]

# the floorplan's own instances, for comparison
set placed_area 0.0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $kit_tap_cell} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr placed
}

say "Starting utilization: cells and macros of $::env(NETLIST) over the core of $::env(DEF) less the keep-out"
say ""
say [format "%-34s %12s" item "um2"]
say [format "%-34s %12.1f" "cells, $flops flops as scan flops" $cell_area]
say [format "%-34s %12.1f" macros $macro_area]
say [format "%-34s %12.1f" "core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um" $core_area]
say [format "%-34s %12.1f" "keep-out within the core" $keepout_area]
say ""
say [format "note  floorplan's own instances without taps: %d, %.1f um2 (netlist %d, %.1f um2)" $placed $placed_area $cells [expr {$cell_area + $macro_area}]]
judge "netlist read" [expr {$cells > 0 && $macro_area > 0}] "$cells instances"
judge "every instance's cell known" [expr {[llength $unknown] == 0}] \
    "[llength $unknown] unknown [lrange [lsort -unique $unknown] 0 4]"

# The outline that the requirement's rule gives this netlist: cells and macros fill 62% of the core
# less the keep-out, on a die of 1.3:1. The floorplan rounds it to whole rows and sites, so the die
# may differ from it by up to one row and one site column.
source flow/$::env(DESIGN)/settings.tcl
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $kit_site]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set space $die_core_space
set target [expr {($cell_area + $macro_area) / 0.62 + ($keepout_size - $space) ** 2}]
set b [expr {2 * $space * (1.3 + 1)}]
set die_height [expr {($b + sqrt($b ** 2 - 4 * 1.3 * (4 * $space ** 2 - $target))) / (2 * 1.3)}]
set rule_rows [expr {($die_height - 2 * $space) / $row_height}]
set rule_sites [expr {(1.3 * $die_height - 2 * $space) / $site_width}]
set die [$block getDieArea]
set rows [expr {([um [$die dy]] - 2 * $space) / $row_height}]
set sites [expr {([um [$die dx]] - 2 * $space) / $site_width}]
say [format "starting utilization %.2f%%" $utilization]
say [format "outline at 62%%, 1.3:1: %.2f rows of %.2f sites, die %.3f x %.3f um" $rule_rows $rule_sites \
    [expr {1.3 * $die_height}] $die_height]
judge "die is the 62% outline within one row and one site column" \
    [expr {abs($rows - $rule_rows) <= 1.0 && abs($sites - $rule_sites) <= 1.0}] \
    [format "%.2f rows of %.2f sites, die %.3f x %.3f um" $rows $sites [um [$die dx]] [um [$die dy]]]
finish $title
