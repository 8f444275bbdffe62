# technology, libraries at both corners, and the stage margins

source $::env(TECH_DIR)/kit.tcl
source flow/cells.tcl
source flow/margins.tcl
set_thread_count $::env(THREADS)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}

# slow for setup, fast for hold
define_corners slow fast
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $kit_fast_libs $kit_macro_libs] {
    read_liberty -corner fast $lib
}

# settings of the router itself, kept with the tools
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
