# settings from env: SYNTH_TOP, SYNTH_RTL, SYNTH_PARAMETERS (name=value words), SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS, SYNTH_COUNTS

source $env(TECH_DIR)/kit.tcl
source flow/cells.tcl

set_thread_count $env(SYNTH_THREADS)

# slow corner, kit libraries first, macros last
read_liberty {*}$kit_slow_libs
read_liberty {*}$kit_macro_libs
set_dont_use $cells_dont_use_synthesis
set_tie_cells -high $cells_tie_high -low $cells_tie_low

# registers stay as written, each storing its own value, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach parameter $env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)

# synchronizers stay whole and are listed, so that scan can leave their stages out
set_keep_hierarchy iru_sync
link_design $env(SYNTH_TOP)
set sync_list [open $env(SYNTH_OUT).sync w]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] && [string match iru_sync* [get_property $cell ref_name]]} {
        puts $sync_list [get_full_name $cell]
    }
}
close $sync_list

read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SYNTH_SDC)] $env(SYNTH_SDC)

# Enables of eight bits or more become clock gates, since the free-running enable flops drew a fifth of
# the block's power on the workload. Their test enable is tied low here and joined to scan_en in layout.
# Registers that drive SRAM pins stay on their macro's branch of the tree, and the port skid buffers load
# in nearly every cycle, so neither gets a gate. The invalidation key launches the tracker's compare, which
# must set a stale bit in the cycle of broadcast; behind a gate it started 47 ps late and met by 10.8 ps.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -not_behind_gates -except {
    u_inval.fields* u_inval.g_way*wd_q* u_inval.g_way*addr_q* u_lookup.ins_entry* u_lookup.c1_set*
    u_walker.r2_data* u_walker.eng_hpn* u_walker.start_rid*
    u_lookup.u_port.* u_events.u_port.* u_walker.u_rport.* u_walker.u_arport.*
}

synthesize -effort high -stages $env(SYNTH_OUT).stages

write_netlist -flat $env(SYNTH_OUT)
report_cell_usage -flat > $env(SYNTH_OUT).cells.rpt
report_design_area > $env(SYNTH_OUT).area.rpt
report_checks -path_count 20 > $env(SYNTH_OUT).timing.rpt
report_wns > $env(SYNTH_OUT).wns.rpt

# cell count at this size, one line a run
set usage [open $env(SYNTH_OUT).cells.rpt]
regexp {\n\s*(\d+)\s+([\d.]+)\s+cells} [read $usage] -> cells area
close $usage
set registers [llength [all_registers -cells]]
set counts [open $env(SYNTH_COUNTS) a]
puts $counts [join [list $env(SYNTH_PARAMETERS) "cells=$cells" "registers=$registers" "area=$area"] \t]
close $counts
