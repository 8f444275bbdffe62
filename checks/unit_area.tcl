# openroad -exit -no_init checks/unit_area.tcl, with TECH_DIR and NETLIST (synthesized) set, FIGURES optional

source checks/verdict.tcl
set title "UNIT AREA"
require $title {TECH_DIR NETLIST} {NETLIST}
source $::env(TECH_DIR)/kit.tcl
source flow/cells.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
if {[catch {link_design iru} message]} {
    judge "netlist linked" 0 $message
    finish $title
}
set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# synchronizer instances, whose flops the scan swap leaves plain
set sync_prefixes {}
set sync_path [expr {[info exists ::env(SYNC_LIST)] ? $::env(SYNC_LIST) : "$::env(NETLIST).sync"}]
if {[file readable $sync_path]} {
    set handle [open $sync_path]
    set sync_prefixes [lmap line [split [read $handle] "\n"] { expr {$line eq "" ? [continue] : "$line."} }]
    close $handle
}

# registers as the timer finds them, macros aside
set register_names [dict create]
foreach cell [all_registers -cells] {
    dict set register_names [string map {\\ {}} [get_full_name $cell]] 1
}

# size of every instance, plain and with each flop at its scan twin's size
set unsized {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set plain [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set scan $plain
    set swapped $plain
    if {[dict exists $cells_scan_swap [$master getName]]} {
        set twin [$db findMaster [dict get $cells_scan_swap [$master getName]]]
        if {$twin eq "NULL"} {
            lappend unsized $name
            continue
        }
        set scan [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        set swapped $scan
        foreach prefix $sync_prefixes {
            if {[string first $prefix $name] == 0} { set swapped $plain; break }
        }
    }
    if {$plain <= 0} { lappend unsized $name }
    set inst_name($id) $name
    set inst_plain($id) $plain
    set inst_scan($id) $scan
    set inst_swapped($id) $swapped
    set inst_macro($id) [$master isBlock]
    set inst_register($id) [expr {![$master isBlock] && [dict exists $register_names $name]}]

    # A flattened name starts with its top-level instance. Made-up names (_123_) have none, and neither do
    # the clock gates that synthesis infers (clockgate$_12), which go with the registers that they clock.
    if {[regexp {^(_[0-9]+_|clockgate\$_[0-9]+)$} $name]} {
        set inst_unit($id) ""
    } elseif {[set dot [string first . $name]] > 0} {
        set inst_unit($id) [string range $name 0 $dot-1]
    } else {
        set inst_unit($id) iru
    }

    set inst_readers($id) {}
    set inst_drivers($id) {}
}
judge "every cell sized" [expr {[llength $unsized] == 0}] "[llength $unsized] without a size [lrange $unsized 0 4]"
if {$failures} { finish $title }

# readers and drivers of every cell, a port standing for the top itself
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set readers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getId] }
        if {[$iterm isInputSignal]} { lappend readers [[$iterm getInst] getId] }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { lappend drivers top } else { lappend readers top }
    }
    foreach driver $drivers {
        if {$driver ne "top"} { lappend inst_readers($driver) {*}$readers }
    }
    foreach reader $readers {
        if {$reader ne "top"} { lappend inst_drivers($reader) {*}$drivers }
    }
}

# Logic without a name of its own goes to the unit whose registers, macros or ports it feeds, found by a
# depth-first walk over its readers. A cell read by several units goes to the unit with most of its readers,
# and is counted as shared.
set shared_cells 0
set shared_area 0.0
set fed_back 0
foreach id [array names inst_unit] {
    if {$inst_unit($id) ne ""} continue
    set stack [list $id]
    while {[llength $stack]} {
        set current [lindex $stack end]
        if {![info exists visiting($current)]} {
            set visiting($current) 1
            foreach reader $inst_readers($current) {
                if {$reader ne "top" && $inst_unit($reader) eq "" && ![info exists visiting($reader)]} {
                    lappend stack $reader
                }
            }
            continue
        }
        set stack [lrange $stack 0 end-1]
        if {$inst_unit($current) ne ""} continue
        set votes [dict create]
        foreach reader $inst_readers($current) {
            set unit [expr {$reader eq "top" ? "iru" : $inst_unit($reader)}]
            if {$unit ne "" && $unit ne "?"} { dict incr votes $unit }
        }
        if {![dict size $votes]} {
            set inst_unit($current) "?"
            continue
        }
        set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
        set inst_unit($current) [lindex $ranked 0]
        if {[dict size $votes] > 1} {
            incr shared_cells
            set shared_area [expr {$shared_area + $inst_scan($current)}]
        }
    }
}

# cells that feed nothing known go to the unit that drives most of their inputs
set changed 1
while {$changed} {
    set changed 0
    foreach id [array names inst_unit] {
        if {$inst_unit($id) ne "?"} continue
        set votes [dict create]
        foreach driver $inst_drivers($id) {
            set unit [expr {$driver eq "top" ? "iru" : $inst_unit($driver)}]
            if {$unit ni {"" "?"}} { dict incr votes $unit }
        }
        if {![dict size $votes]} continue
        set inst_unit($id) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
        incr fed_back
        set changed 1
    }
}
set unknown 0
foreach id [array names inst_unit] {
    if {$inst_unit($id) ne "?"} continue
    set inst_unit($id) unknown
    incr unknown
}

# figures by unit, macros apart
set units [dict create]
set macro_owners [dict create]
foreach id [array names inst_unit] {
    set unit $inst_unit($id)
    if {$inst_macro($id)} {
        dict incr macro_owners $unit
        set unit macros
    }
    foreach key {cells registers scan plain swapped} { if {![dict exists $units $unit $key]} { dict set units $unit $key 0 } }
    dict with units $unit {
        incr cells
        incr registers $inst_register($id)
        set scan [expr {$scan + $inst_scan($id)}]
        set plain [expr {$plain + $inst_plain($id)}]
        set swapped [expr {$swapped + $inst_swapped($id)}]
    }
}

say "Cells of $::env(NETLIST) by top-level instance of iru, flops at their scan twin's size"
say ""
say [format "%-22s %8s %10s %12s %12s" unit cells registers "scan um2" "plain um2"]
set order [lsort -stride 2 -index 1 -command {apply {{a b} { expr {[dict get $a scan] < [dict get $b scan] ? 1 : -1} }}} [dict remove $units macros iru unknown]]
foreach unit {iru unknown macros} {
    if {[dict exists $units $unit]} { lappend order $unit [dict get $units $unit] }
}
set total [dict create cells 0 registers 0 scan 0.0 plain 0.0 swapped 0.0]
dict for {unit figures} $order {
    say [format "%-22s %8d %10d %12.1f %12.1f" [expr {$unit eq "iru" ? "iru (top)" : $unit}] \
        [dict get $figures cells] [dict get $figures registers] [dict get $figures scan] [dict get $figures plain]]
    dict for {key value} $figures { dict set total $key [expr {[dict get $total $key] + $value}] }
}
say [format "%-22s %8d %10d %12.1f %12.1f" total [dict get $total cells] [dict get $total registers] [dict get $total scan] [dict get $total plain]]
say ""
say "macros by unit: [join [lmap {unit count} [lsort -stride 2 $macro_owners] { expr {"$unit $count"} }] {, }]"
say "fed back: $fed_back cells that feed no register, macro or port go with the unit that drives them"
say [format "shared: %d cells (%.1f um2) read by more than one unit, each counted with the unit that reads it most" $shared_cells $shared_area]
say [format "after the scan swap, synchronizer flops plain, as the floorplan report counts: cells and macros %.1f um2 (macros %.1f)" \
    [dict get $total swapped] [dict get $units macros swapped]]
say ""

# totals against synthesis's own report and the floorplan's
judge "every cell attributed" [expr {$unknown == 0}] "$unknown cells feed no unit"
set count_path "$::env(NETLIST).cells.rpt"
if {![file readable $count_path]} {
    judge "cells as synthesis counts them" 0 "$count_path is missing"
} else {
    set handle [open $count_path]
    set found [regexp {\n\s*(\d+)\s+([\d.]+)\s+cells} [read $handle] -> cells area]
    close $handle
    judge "cells as synthesis counts them" [expr {$found && $cells == [dict get $total cells]}] \
        "[dict get $total cells] here, [expr {$found ? $cells : "none"}] in $count_path"
    say [format "note  synthesis's own area, from Liberty: %s um2 (%.1f um2 here from the LEF sizes)" \
        [expr {$found ? $area : "none"}] [dict get $total plain]]
}
if {[info exists ::env(FLOORPLAN_REPORT)]} {
    set handle [open $::env(FLOORPLAN_REPORT)]
    set found [regexp {cells and macros ([\d.]+) um2} [read $handle] -> placed]
    close $handle
    judge "area as the floorplan report gives it" [expr {$found && abs($placed - [dict get $total swapped]) < 0.1}] \
        [format "%.1f um2 here, %s in %s" [dict get $total swapped] [expr {$found ? $placed : "none"}] $::env(FLOORPLAN_REPORT)]
}
finish $title
