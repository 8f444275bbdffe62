# Stitches the scan flops into chains by location after global placement.
# Chain 15 holds the fab_clk flops alone; the clk flops are cut into vertical strips of equal count for
# chains 0 to 14, and each chain runs up the west half of its strip and back down the east half, so that
# it starts and ends near the scan pins on the south edge. Flops without a scan twin stay out.

set block [ord::get_db_block]
set chain_count 16
set fabric_chain 15
set chain_limit 2000

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# scan flops by clock
set domain_flops [dict create clk {} fab_clk {}]
foreach clock {clk fab_clk} {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $register]]
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
        dict lappend domain_flops $clock $inst
    }
}
set overlap [llength [lmap inst [dict get $domain_flops fab_clk] { expr {$inst in [dict get $domain_flops clk] ? $inst : [continue]} }]]
if {$overlap > 0} { error "$overlap scan flops are clocked by both clocks" }

# chains in order of their flops
set chains [dict create $fabric_chain [dict get $domain_flops fab_clk]]
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domain_flops clk] { list $inst {*}[location $inst] }]]
set strips [expr {$chain_count - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $strips} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $total / $strips}] [expr {($chain + 1) * $total / $strips - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    dict set chains $chain [lmap entry [concat $up $down] { lindex $entry 0 }]
}
set fabric [lmap inst [dict get $chains $fabric_chain] { list $inst {*}[location $inst] }]
dict set chains $fabric_chain [lmap entry [lsort -integer -index 2 $fabric] { lindex $entry 0 }]

# output net of a flop, made where synthesis left the output unread
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
        $pin connect $net
    }
    return $net
}

set report [open $::env(REPORTS)/scan_chains.rpt w]
set order [open $::env(RESULTS)/scan_chains.txt w]
dict for {chain flops} $chains {
    if {[llength $flops] > $chain_limit} { error "chain $chain has [llength $flops] flops, over $chain_limit" }
    if {[llength $flops] == 0} { error "chain $chain has no flops" }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $net
        set net [output_net $inst]
        puts $order "$chain [$inst getName]"
    }

    # the RTL ties scan_out low; its tie buffer goes and the port takes the last flop's output
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
        set loads [lmap pin [$old getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength [$old getBTerms]] == 0 && [llength $loads] == 0} {
            foreach pin [$old getITerms] { odb::dbInst_destroy [$pin getInst] }
            odb::dbNet_destroy $old
        }
    }

    set first [lindex $flops 0]
    set last [lindex $flops end]
    puts $report [format "chain %2d  %5d flops  %s ... %s" $chain [llength $flops] [$first getName] [$last getName]]
}
set unscanned [llength [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
puts $report "flops without scan: $unscanned"
close $report
close $order
