# Synchronizer stages keep their plain flops. SYNC_LIST names their instances, a line each, without escapes.

set block [ord::get_db_block]
set db [ord::get_db]

set sync_file [open $::env(SYNC_LIST)]
set sync_prefixes [lmap line [split [read $sync_file] "\n"] { expr {$line eq "" ? [continue] : "$line."} }]
close $sync_file

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $cells_scan_swap $name]} continue
    set in_sync 0
    foreach prefix $sync_prefixes {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { set in_sync 1; break }
    }
    if {$in_sync} {
        incr kept
        continue
    }

    # swapMaster refuses masters with more pins, so the flop is made anew under its own name
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set flop [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $cells_scan_swap $name]] $flop]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops left plain"
