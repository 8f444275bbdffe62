source flow/load.tcl
source flow/$::env(DESIGN)/settings.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# area of the scan-inserted netlist
# Flops count at their scan twin's size here, since they are swapped once the rows exist.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $cells_scan_swap [$master getName]]} {
        set master [$db findMaster [dict get $cells_scan_swap [$master getName]]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die: a rectangle of the set aspect whose core, less the keep-out, holds the cells and macros at the set utilization
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $kit_site]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set keepout_in_core [expr {($keepout_size - $die_core_space) ** 2}]
set core_target [expr {($cell_area + $macro_area) / $die_utilization + $keepout_in_core}]
set space $die_core_space
set die_height [expr {(2 * $space * ($die_aspect + 1) + sqrt((2 * $space * ($die_aspect + 1)) ** 2 - 4 * $die_aspect * (4 * $space ** 2 - $core_target))) / (2 * $die_aspect)}]
set rows [expr {round(($die_height - 2 * $space) / $row_height)}]
set sites [expr {round(($die_aspect * $die_height - 2 * $space) / $site_width)}]
puts [format "outline at %.0f%% utilization: %d rows of %d sites" [expr {100 * $die_utilization}] $rows $sites]

# a frozen outline stands in place of the sized one
if {[info exists die_rows]} {
    set rows $die_rows
    set sites $die_sites
}
initialize_floorplan -site $kit_site -rows $rows -sites $sites -core_space $space
source $kit_tracks
align_tracks

set die [$block getDieArea]
set core [$block getCoreArea]
set die_llx [ord::dbu_to_microns [$die xMin]]
set die_lly [ord::dbu_to_microns [$die yMin]]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

source flow/scan_swap.tcl

# keep-out: no rows or instances, and no signal wires on the lower layers
set keepout [list [expr {$die_urx - $keepout_size}] $die_lly $die_urx [expr {$die_lly + $keepout_size}]]
lassign [lmap value $keepout { ord::microns_to_dbu $value }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set kept_sites [expr {($keepout_x0 - [lindex $origin 0]) / [$site getWidth]}]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$kept_sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient $direction $kept_sites [$site getWidth]
    }
}
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# utilization as the specification defines it, on the swapped netlist
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set keepout_core_area [expr {([lindex $keepout 2] - max([lindex $keepout 0], $core_llx)) * (min([lindex $keepout 3], $core_ury) - max([lindex $keepout 1], $core_lly))}]
set utilization [expr {$placed_area / ($core_area - $keepout_core_area)}]
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
puts $report [format "cells and macros %.1f um2 (macros %.1f), core less keep-out %.1f um2, utilization %.2f%%" $placed_area $macro_area [expr {$core_area - $keepout_core_area}] [expr {100 * $utilization}]]
close $report

source flow/$::env(DESIGN)/macros.tcl
source flow/$::env(DESIGN)/pins.tcl

tapcell -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell -distance $kit_tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
