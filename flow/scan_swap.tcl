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

# Clock gates that synthesis inferred have their test enable tied low, so in shift their registers would
# miss the scan clock. Each such gate takes scan_en instead, as the gates of the RTL do.
set tie_low_master [lindex $cells_tie_low 0]
set rewired 0
set ties [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $tie_low_master} {
        error "scan swap: clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    dict set ties [$driver getName] $driver
    incr rewired
}

# ties left with no load go
set removed 0
dict for {name tie} $ties {
    set net [[$tie findITerm [lindex $cells_tie_low 1]] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
}
puts "scan swap: $rewired clock gates take scan_en as test enable, $removed tie cells removed"
