# openroad -exit -no_init checks/head_regions.tcl, with TECH_DIR and DEF set: where the placer put the
# chain-head flops of each reverse-map class, as the box of all of them and of the middle 90%

source checks/verdict.tcl
set title "HEAD REGIONS"
require $title {TECH_DIR DEF} {DEF}
source $::env(TECH_DIR)/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# flops only: the heads' read and write logic is named after the netlist, not the bucket
set xs [dict create page {} host {}]
set ys [dict create page {} host {}]
foreach inst [$block getInsts] {
    if {![regexp {^u_inval\.g_(page|host)_head\[\d+\]} [string map {\\ {}} [$inst getName]] -> class]} continue
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend xs $class [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    dict lappend ys $class [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

set die [$block getDieArea]
say [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
foreach class {page host} expected {3072 1536} {
    set x [dict get $xs $class]
    set y [dict get $ys $class]
    judge "$class head flops found" [expr {[llength $x] == $expected}] "[llength $x] of $expected"
    if {[llength $x] == 0} continue
    say [format "%s heads, all: x %.1f to %.1f um, y %.1f to %.1f um" $class \
        [tcl::mathfunc::min {*}$x] [tcl::mathfunc::max {*}$x] [tcl::mathfunc::min {*}$y] [tcl::mathfunc::max {*}$y]]
    say [format "%s heads, middle 90%%: x %.1f to %.1f um, y %.1f to %.1f um" $class \
        [quantile $x 0.05] [quantile $x 0.95] [quantile $y 0.05] [quantile $y 0.95]]
}
finish $title
