# Holds a placed layout and the flow's settings to the floorplan and scan targets.
# openroad -exit -no_init checks/floorplan_targets.tcl, with TECH_DIR, DEF and STAGE (floorplan or place) set,
# and at place SYNC_LIST, the synchronizer instances that synthesis listed.
# Prints one line per target and ends with FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).

source $::env(TECH_DIR)/kit.tcl
source flow/iru/settings.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set stage $::env(STAGE)
set failures 0

proc judge {name ok figure} {
    global failures
    if {$ok} {
        puts "pass  $name: $figure"
    } else {
        puts "FAIL  $name: $figure"
        incr failures
    }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set aspect [expr {$width / $height}]
judge "die aspect 1.3:1, wider east-west" [expr {abs($aspect - 1.3) <= 0.02}] [format "%.1f x %.1f um, %.3f" $width $height $aspect]

# keep-out box at the southeast corner of the die
set ko_x0 [expr {$die_x1 - 40.0}]
set ko_y1 [expr {$die_y0 + 40.0}]
proc overlaps_keepout {box} {
    global ko_x0 ko_y1 die_x1 die_y0
    expr {[um [$box xMax]] > $ko_x0 && [um [$box xMin]] < $die_x1 && [um [$box yMin]] < $ko_y1 && [um [$box yMax]] > $die_y0}
}
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
judge "no instance in the 40 x 40 um keep-out" [expr {[llength $intruders] == 0}] "[llength $intruders] inside [lrange $intruders 0 2]"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[um [$box xMin]] <= $ko_x0 + 0.01 && [um [$box yMax]] >= $ko_y1 - 0.01 && [um [$box xMax]] >= $die_x1 - 0.01 && [um [$box yMin]] <= $die_y0 + 0.01} {
        lappend blocked $layer
    }
}
set missing [lmap layer {M1 M2 M3 M4} { expr {$layer in $blocked ? [continue] : $layer} }]
judge "routing blocked on M1 to M4 over the keep-out" [expr {[llength $missing] == 0}] "blocked: [lsort -unique $blocked]; missing: $missing"

# utilization as the specification defines it, judged on the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set ko_core [expr {max(0.0, $core_x1 - max($ko_x0, $core_x0)) * max(0.0, min($ko_y1, $core_y1) - $core_y0)}]
set usable [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $ko_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
# At the floorplan the die must be the outline that 62% at 1.3:1 gives these cells, which the
# floorplan rounds to whole rows and sites: within one row and one site column.
if {$stage eq "floorplan"} {
    foreach lib [[ord::get_db] getLibs] {
        if {[set site [$lib findSite $kit_site]] ne "NULL"} break
    }
    set site_width [um [$site getWidth]]
    set row_height [um [$site getHeight]]
    set space [expr {$core_x0 - $die_x0}]
    set target [expr {($cell_area + $macro_area) / 0.62 + (40.0 - $space) ** 2}]
    set b [expr {2 * $space * (1.3 + 1)}]
    set rule_height [expr {($b + sqrt($b ** 2 - 4 * 1.3 * (4 * $space ** 2 - $target))) / (2 * 1.3)}]
    set rule_rows [expr {($rule_height - 2 * $space) / $row_height}]
    set rule_sites [expr {(1.3 * $rule_height - 2 * $space) / $site_width}]
    set rows [expr {($die_y1 - $die_y0 - 2 * $space) / $row_height}]
    set sites [expr {($die_x1 - $die_x0 - 2 * $space) / $site_width}]
    judge "die is the 62% outline within one row and one site column" \
        [expr {abs($rows - $rule_rows) <= 1.0 && abs($sites - $rule_sites) <= 1.0}] \
        [format "%.2f rows of %.2f sites against %.2f of %.2f, starting utilization %.2f%%" $rows $sites $rule_rows $rule_sites $utilization]
} else {
    puts [format "note  utilization after placement %.2f%% (judged at the floorplan only)" $utilization]
}

# pins by side
set tolerance 1.0
proc side_of {bterm} {
    global die_x0 die_y0 die_x1 die_y1 tolerance
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {$x - $die_x0 <= $tolerance} { return [list west $x] }
    if {$die_x1 - $x <= $tolerance} { return [list east $x] }
    if {$die_y1 - $y <= $tolerance} { return [list north $x] }
    if {$y - $die_y0 <= $tolerance} { return [list south $x] }
    return [list inside $x]
}
set sides {
    msi_* west fab_clk west fab_rst_n west
    irq_* north evt_* north
    axi_* east
    cmd_* south clk south rst_n south scan_* south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    lassign [side_of $bterm] got x
    incr counted
    if {$want eq "" || $got ne $want} {
        lappend misplaced "$name:$got"
    } elseif {$want eq "south" && $x >= $ko_x0} {
        lappend misplaced "$name:south-in-keep-out"
    }
}
judge "every signal pin on its side" [expr {[llength $misplaced] == 0 && $counted > 0}] "$counted pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# macros: count, orientation, region
set expected {fakeram7_256x34 8 fakeram_256x128 8 fakeram_256x64 8 fakeram_32x46 8 fakeregfile_128x64 2}
set found [dict create]
set bad_orient {}
set bad_region {}
set centre_y [expr {($die_y0 + $die_y1) / 2}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    dict incr found $master
    if {[$inst getOrient] ni {R0 MY R180 MX}} { lappend bad_orient "[$inst getName]:[$inst getOrient]" }
    set box [$inst getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    switch $master {
        fakeram7_256x34 - fakeram_256x128 { set ok [expr {$y > $centre_y}] }
        fakeram_256x64 { set ok [expr {$y < $centre_y}] }
        default { set ok [expr {$x > $die_x0 + 0.6 * $width && [um [$box yMin]] >= $ko_y1}] }
    }
    if {!$ok} { lappend bad_region [$inst getName] }
}
set counts_ok 1
foreach {master count} $expected {
    if {![dict exists $found $master] || [dict get $found $master] != $count} { set counts_ok 0 }
}
judge "34 macros of the five types" $counts_ok $found
judge "macro orientations N, FN, S or FS" [expr {[llength $bad_orient] == 0}] "[llength $bad_orient] other [lrange $bad_orient 0 2]"
judge "macros in their floorplan regions" [expr {[llength $bad_region] == 0}] "[llength $bad_region] outside [lrange $bad_region 0 2]"

# routing layers of the flow
judge "signal layers end at M7" [expr {[lindex $kit_signal_layers end] eq "M7"}] "signals $kit_signal_layers, power $kit_power_layers"
judge "M8 and M9 carry power only" [expr {$kit_power_layers eq {M8 M9}}] $kit_power_layers

# scan chains, traced from each scan_in port through buffers and inverters
# next scan flop on a net: the nearest SI pin behind buffers and inverters, searched breadth first;
# placement's repair puts a flop's output behind buffer trees of twenty levels and more, so the
# search goes 64 levels deep and visits each net once
proc next_scan_pin {net} {
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [set onward [$out getNet]] eq "NULL"} continue
                    if {[dict exists $seen [$onward getName]]} continue
                    dict set seen [$onward getName] 1
                    lappend following $onward
                }
            }
        }
        set frontier $following
    }
    return ""
}
proc reaches_port {net name} {
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $name} { return 1 }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [set onward [$out getNet]] eq "NULL"} continue
                    if {[dict exists $seen [$onward getName]]} continue
                    dict set seen [$onward getName] 1
                    lappend following $onward
                }
            }
        }
        set frontier $following
    }
    return 0
}
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return none }
        set cell [$driver getInst]
        set pin ""
        foreach name {CLK A} {
            if {[set candidate [$cell findITerm $name]] ne "NULL"} { set pin $candidate; break }
        }
        if {$pin eq ""} { return none }
    }
    return none
}
if {$stage eq "place"} {
    set chained [dict create]
    set chain_problems {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set domains {}
        set ended 0
        for {set step 0} {$step < 4000 && $net ne "NULL"} {incr step} {
            if {[reaches_port $net "scan_out\[$chain\]"]} { set ended 1; break }
            set pin [next_scan_pin $net]
            if {$pin eq ""} break
            set inst [$pin getInst]
            if {[dict exists $chained [$inst getName]]} break
            incr length
            dict set chained [$inst getName] $chain
            lappend domains [clock_root $inst]
            set net [[$inst findITerm QN] getNet]
        }
        set domains [lsort -unique $domains]
        set want [expr {$chain == 15 ? "fab_clk" : "clk"}]
        if {!$ended} { lappend chain_problems "chain $chain does not reach scan_out" }
        if {$length > 2000 || $length == 0} { lappend chain_problems "chain $chain has $length flops" }
        if {$domains ne $want} { lappend chain_problems "chain $chain clocked by $domains" }
        puts "note  chain $chain: $length flops, clock $domains"
    }
    judge "16 chains of at most 2,000 flops, each in one clock domain" [expr {[llength $chain_problems] == 0}] "[llength $chain_problems] problems [lrange $chain_problems 0 3]"

    # the synchronizer instances that synthesis listed (SYNC_LIST), one hierarchical name per line
    set sync_prefixes {}
    set list_file [expr {[info exists ::env(SYNC_LIST)] ? $::env(SYNC_LIST) : ""}]
    if {$list_file eq "" || ![file readable $list_file]} {
        judge "synchronizer list read" 0 "SYNC_LIST '$list_file' missing"
    } else {
        set handle [open $list_file]
        foreach line [split [read $handle] "\n"] {
            if {[string trim $line] ne ""} { lappend sync_prefixes "[string trim $line]." }
        }
        close $handle
        judge "synchronizer list read" [expr {[llength $sync_prefixes] > 0}] "[llength $sync_prefixes] synchronizers"
    }
    proc in_synchronizer {name prefixes} {
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} { return 1 }
        }
        return 0
    }
    set unchained {}
    set synchronizers_in 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} continue
        set name [string map {\\ {}} [$inst getName]]
        set in_sync [in_synchronizer $name $sync_prefixes]
        if {[dict exists $chained [$inst getName]]} {
            if {$in_sync} { incr synchronizers_in }
        } elseif {!$in_sync} {
            lappend unchained $name
        }
    }
    judge "every flop but the synchronizers on a chain" [expr {[llength $unchained] == 0}] "[llength $unchained] left out [lrange $unchained 0 2]"
    judge "no synchronizer stage on a chain" [expr {$synchronizers_in == 0}] "$synchronizers_in on chains"
}

if {$failures > 0} {
    puts "FLOORPLAN FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN PASS"
