# openroad -exit -no_init checks/slvt_share.tcl, with TECH_DIR, DEF (routed) and FIGURES set

source checks/verdict.tcl
set title "SLVT SHARE"
require $title {TECH_DIR DEF} {DEF}
source $::env(TECH_DIR)/kit.tcl
source flow/cells.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Fill, decap and tap cells are left out, since they switch nothing and their flavour only follows their neighbours.
# Macros are left out too.
set physical [concat $cells_fill $kit_tap_cell]
set counts [dict create R 0 L 0 SL 0]
set other {}
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name in $physical} {
        incr skipped
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend other $name
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

say "Threshold flavours of $::env(DEF), [format %d $total] instances without fill, tap cells and macros ($skipped left out)"
say ""
say [format "%-6s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
    say [format "%-6s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
}
say ""
set share [expr {100.0 * [dict get $counts SL] / max(1, $total)}]
judge "every cell of a known flavour" [expr {[llength $other] == 0 && $total > 0}] "[llength $other] others [lrange [lsort -unique $other] 0 3]"
judge "SLVT at most 28% of instances" [expr {$share <= 28.0}] [format "%.2f%%, %d of %d" $share [dict get $counts SL] $total]
finish $title
