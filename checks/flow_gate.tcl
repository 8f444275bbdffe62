# Judges a layout stage for CI: constraints that match nothing, unconstrained endpoints, illegal macros,
# unconnected supplies and, once routed, unrouted nets and the router's violations; and negative slack that
# signoff/pending doesn't list.
# openroad -exit -no_init checks/flow_gate.tcl, with TECH_DIR, DEF, SDC, STAGE (place or route) and PENDING set,
# and at route DRC_REPORT, the detailed router's report.
# Ends with GATE PASS or GATE FAIL (exit 1).

source $::env(TECH_DIR)/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $kit_fast_libs $kit_macro_libs] {
    read_liberty -corner fast $lib
}
read_def $::env(DEF)
source $kit_rc
set stage $::env(STAGE)

# routed wires, extracted as sign-off extracts them
# extract_parasitics alone leaves the timer without wires, so the result is written out and read back.
# It is read ahead of the constraints, because the port delays take their reference register from timing.
if {$stage eq "route"} {
    set spef [file join [file dirname $::env(DEF)] gate.spef]
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $spef
    read_spef $spef
}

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

# pending rows of the project's own keys: key, then the reason
set pending {}
if {[file exists $::env(PENDING)]} {
    set file [open $::env(PENDING)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S} $line -> key]} { lappend pending $key }
    }
    close $file
}

# constraints: every object an SDC line names must exist
set log [file join [file dirname $::env(DEF)] gate_sdc.log]
sta::redirect_file_begin $log
# behind a built tree the port delays follow the clock's mean arrival, as in the flow
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
sta::redirect_file_end
set file [open $log]
set sdc_messages [read $file]
close $file
set unmatched [regexp -all -line {not found|no match|matches nothing} $sdc_messages]
judge "every constraint matches an object" [expr {$unmatched == 0}] "$unmatched unmatched"

# unconstrained endpoints
set log [file join [file dirname $::env(DEF)] gate_setup.log]
sta::redirect_file_begin $log
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set file [open $log]
set setup_messages [string trim [read $file]]
close $file
set setup_lines [llength [lsearch -all -regexp [split $setup_messages "\n"] {\S}]]
judge "no unconstrained endpoint, unclocked register or loop" [expr {$setup_lines == 0}] "$setup_lines lines in check_setup"

# macros inside the die, on the grid, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "[$inst getName]:outside"
    } elseif {$x % $grid != 0 || $y % $grid != 0} {
        lappend illegal "[$inst getName]:off-grid"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend illegal "[$inst getName]:unplaced"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[[lindex $macros $i] getName]:overlap"
        }
    }
}
judge "macros legal" [expr {[llength $macros] == 34 && [llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 2]"

# supplies: every supply pin on its net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
judge "every supply pin connected" [expr {$loose == 0}] "$loose loose"

# unrouted nets, once routed
if {$stage eq "route"} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    judge "every signal net routed" [expr {$unrouted == 0}] "$unrouted unrouted"
}

# the router's violations, unless listed as route_drc
if {$stage eq "route"} {
    set markers -1
    if {[info exists ::env(DRC_REPORT)] && [file readable $::env(DRC_REPORT)]} {
        set file [open $::env(DRC_REPORT)]
        set markers [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    set listed [expr {"route_drc" in $pending}]
    judge "no router violations, or listed as route_drc" [expr {$markers == 0 || ($markers > 0 && $listed)}] \
        [expr {$markers < 0 ? "no report" : "$markers markers[expr {$listed ? { (pending)} : {}}]"}]
}

# slack at the stage: placement estimates before routing, extraction after it
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
# hold is judged once the clock tree is built; before it the clocks are ideal
set judged [list setup $setup]
if {$stage eq "place"} {
    puts [format "note  hold slack %.1f ps with ideal clocks (judged from the clock tree on)" $hold]
} else {
    lappend judged hold $hold
}
foreach {kind slack} $judged {
    set key "${stage}_${kind}_slack"
    set listed [expr {$key in $pending}]
    judge "$kind slack not negative at $stage, or listed as $key" [expr {$slack >= 0 || $listed}] [format "%.1f ps%s" $slack [expr {$listed ? " (pending)" : ""}]]
    if {$slack < 0} {
        report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -format full_clock_expanded -digits 1
    }
}

if {$failures > 0} {
    puts "GATE FAIL ($failures)"
    exit 1
}
puts "GATE PASS"
