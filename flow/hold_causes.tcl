# openroad -exit -no_init flow/hold_causes.tcl, with TECH_DIR, DEF (routed), SPEF, SDC, MODE, CORNER, TABLE,
# FIGURES and optionally LIBERTY_COPIES set for one session; with TABLES (the sessions' tables) and FIGURES
# for the summary

source checks/verdict.tcl
set title "HOLD CAUSES"
set classes {scan input macro functional}
set sessions {func/FF func/SS shift/FF shift/SS}

# summary of the sessions' tables
if {[info exists ::env(TABLES)]} {
    set rows [dict create]
    set read_sessions {}
    foreach path $::env(TABLES) {
        if {![file readable $path]} {
            judge "table $path" 0 "missing"
            continue
        }
        set handle [open $path]
        gets $handle header
        if {![regexp {^# (\w+)/(\w+)$} $header -> mode corner]} {
            judge "table $path" 0 "no session line"
            close $handle
            continue
        }
        lappend read_sessions $mode/$corner
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line "\t"] name master class chain chain_cells delay chain_delay slack needed margin_needed
            dict set rows $name cell [list $master $class $chain $chain_cells]
            dict set rows $name $mode/$corner [list $slack $needed $margin_needed $chain_delay]
        }
        close $handle
    }
    judge "all four sessions read" [expr {[lsort $read_sessions] eq [lsort $sessions]}] [join $read_sessions ", "]
    if {$failures} { finish $title }

    set counts [dict create]
    set patterns [dict create]
    set chains [dict create]
    dict for {name row} $rows {
        lassign [dict get $row cell] master class chain chain_cells
        dict incr counts $class,cells
        dict set chains $chain 1
        if {$chain_cells > 1} { dict incr counts $class,chained }
        set pattern {}
        set margin_pattern 0
        foreach session $sessions {
            if {![dict exists $row $session]} {
                judge "cell $name in every session" 0 "not in $session"
                continue
            }
            lassign [dict get $row $session] slack needed margin_needed
            if {$needed} {
                dict incr counts $class,$session
                lappend pattern $session
            }
            set margin_pattern [expr {$margin_pattern || $margin_needed}]
        }
        if {$margin_pattern} { dict incr counts $class,margin }
        if {![llength $pattern]} { set pattern none }
        dict incr counts $class,[expr {$pattern eq "none" ? "none" : "any"}]
        dict incr patterns [join $pattern " "]
    }
    if {$failures} { finish $title }

    say "Hold delay cells of $::env(DEF) by cause and by the mode and corner that needs them"
    say "A cell is needed where its worst hold slack less the delay of its whole chain of delay cells is negative;"
    say "the last column counts the cells needed in some session against the flow's hold margin instead of zero."
    say ""
    say [format "%-11s %6s %8s %9s %9s %9s %9s %6s %6s %7s" class cells chained {func FF} {func SS} {shift FF} {shift SS} any none margin]
    set totals [dict create]
    set widths [dict create cells 6 chained 8 any 6 none 6 margin 7]
    foreach session $sessions { dict set widths $session 9 }
    foreach class $classes {
        set line [format "%-11s" $class]
        foreach key [concat cells chained $sessions any none margin] {
            set value [expr {[dict exists $counts $class,$key] ? [dict get $counts $class,$key] : 0}]
            dict incr totals $key $value
            append line [format " %[dict get $widths $key]d" $value]
        }
        say $line
    }
    set line [format "%-11s" total]
    foreach key [concat cells chained $sessions any none margin] {
        append line [format " %[dict get $widths $key]d" [dict get $totals $key]]
    }
    say $line
    say [format "note  %d chains of delay cells" [dict size $chains]]
    say ""
    say "worst hold slack through each delay cell, ps"
    say [format "%-9s %6s %8s %8s %13s" session timed worst median "median chain"]
    foreach session $sessions {
        set slacks {}
        set delays {}
        dict for {name row} $rows {
            lassign [dict get $row $session] slack needed margin_needed chain_delay
            if {$slack ne ""} { lappend slacks $slack }
            lappend delays $chain_delay
        }
        set sorted [lsort -real $slacks]
        say [format "%-9s %6d %8.1f %8.1f %13.1f" $session [llength $slacks] [lindex $sorted 0] [median $slacks] [median $delays]]
    }
    say ""
    say "cells by the sessions that need them"
    foreach {pattern count} [lsort -stride 2 -index 1 -integer -decreasing $patterns] {
        say [format "%6d  %s" $count $pattern]
    }
    judge "every cell classified" [expr {[dict get $totals cells] == [dict size $rows]}] "[dict size $rows] cells"
    finish $title
}

require $title {TECH_DIR DEF SPEF SDC MODE CORNER TABLE} {DEF SPEF SDC}
source $::env(TECH_DIR)/kit.tcl
source flow/margins.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set libs [dict get [dict create SS $kit_slow_libs FF $kit_fast_libs] $corner]

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
# Sign-off reads its own copies of some libraries (the clock gates' CLK to GCLK fall arc without its when
# condition). The kit's arc drops the gated clocks in the shift mode, so a copy of the same name is read instead.
set copies [expr {[info exists ::env(LIBERTY_COPIES)] ? [split [exec find $::env(LIBERTY_COPIES) -name *.lib*] "\n"] : {}}]
foreach lib [concat $libs $kit_macro_libs] {
    set copy [lsearch -inline -glob $copies */[file tail $lib]]
    if {$copy ne ""} {
        say "liberty: $copy in place of the kit's"
        set lib $copy
    }
    read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# sign-off's order: extraction, then constraints, and its checks
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# delay cells: every HB cell, and whatever hold repair named hold* and later resized
set delay_cells {}
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
        lappend delay_cells $inst
        set is_delay([$inst getName]) 1
    }
}
judge "delay cells found" [expr {[llength $delay_cells] > 0}] [llength $delay_cells]
if {$failures} { finish $title }

# chains: delay cells driven by another delay cell share its chain
proc chain_of {name} {
    global chain_parent
    while {$chain_parent($name) ne $name} { set name $chain_parent($name) }
    return $name
}
foreach inst $delay_cells {
    set chain_parent([$inst getName]) [$inst getName]
}
foreach inst $delay_cells {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        if {[info exists is_delay($driver)]} { set chain_parent([chain_of [$inst getName]]) [chain_of $driver] }
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set input_ports [dict create]
foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT" && [$port getName] ni $clock_ports} { dict set input_ports [$port getName] 1 }
}

# Cones are walked through combinational cells on the layout's connectivity, and each cell's summary is kept.
# The fan-out summary lists the kinds of endpoint reached (si, macro, other); the fan-in summary says
# whether a data input port is reached before any register.
proc stops_cone {master} {
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}
proc fanout_kinds {inst} {
    global fanout_memo
    set stack [list $inst]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set id [$current getId]
        if {[info exists fanout_memo($id)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set kinds {}
        set waiting {}
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { dict set kinds other 1 }
            foreach reader [$net getITerms] {
                if {![$reader isInputSignal]} continue
                set load [$reader getInst]
                set master [$load getMaster]
                if {[$master isBlock]} {
                    dict set kinds macro 1
                } elseif {[stops_cone $master]} {
                    dict set kinds [expr {[[$reader getMTerm] getName] eq "SI" ? "si" : "other"}] 1
                } elseif {[info exists fanout_memo([$load getId])]} {
                    foreach kind $fanout_memo([$load getId]) { dict set kinds $kind 1 }
                } elseif {[$load getId] != $id} {
                    lappend waiting $load
                }
            }
        }
        # a cell seen again before its summary is done closes a loop, which adds nothing
        if {[llength $waiting] && ![info exists walking($id)]} {
            set walking($id) 1
            foreach load $waiting {
                if {![info exists walking([$load getId])]} { lappend stack $load }
            }
            continue
        }
        set fanout_memo($id) [dict keys $kinds]
        set stack [lrange $stack 0 end-1]
    }
    return $fanout_memo([$inst getId])
}
proc fanin_reaches_port {inst} {
    global fanin_memo input_ports
    set stack [list $inst]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set id [$current getId]
        if {[info exists fanin_memo($id)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set reached 0
        set waiting {}
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach port [$net getBTerms] {
                if {[dict exists $input_ports [$port getName]]} { set reached 1 }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[stops_cone [$source getMaster]]} continue
                if {[info exists fanin_memo([$source getId])]} {
                    set reached [expr {$reached || $fanin_memo([$source getId])}]
                } elseif {[$source getId] != $id} {
                    lappend waiting $source
                }
            }
        }
        if {[llength $waiting] && ![info exists walking($id)]} {
            set walking($id) 1
            foreach source $waiting {
                if {![info exists walking([$source getId])]} { lappend stack $source }
            }
            continue
        }
        set fanin_memo($id) $reached
        set stack [lrange $stack 0 end-1]
    }
    return $fanin_memo([$inst getId])
}

# Cause, in this order: scan (every endpoint reached is a scan input), input (a data input port in the fan-in
# cone before any register), macro (some endpoint is a macro input), functional (the rest).
proc cause {inst} {
    set kinds [fanout_kinds $inst]
    if {$kinds eq "si"} { return scan }
    if {[fanin_reaches_port $inst]} { return input }
    if {"macro" in $kinds} { return macro }
    return functional
}

# min delay of a cell, the least rise or fall from its input to its output
proc delay_of {name} {
    set in [get_pins $name/A]
    set out [get_pins $name/Y]
    set delays {}
    foreach edge {rise fall} {
        set from [get_property $in arrival_min_$edge]
        set to [get_property $out arrival_min_$edge]
        if {[string is double -strict $from] && [string is double -strict $to] && abs($to) < 1e9 && abs($from) < 1e9} {
            lappend delays [expr {$to - $from}]
        }
    }
    expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : 0.0}
}

set chain_delay [dict create]
set chain_cells [dict create]
foreach inst $delay_cells {
    set name [$inst getName]
    set delay($name) [delay_of $name]
    set chain [chain_of $name]
    dict set chain_delay $chain [expr {([dict exists $chain_delay $chain] ? [dict get $chain_delay $chain] : 0.0) + $delay($name)}]
    dict incr chain_cells $chain
}

set handle [open $::env(TABLE) w]
puts $handle "# $mode/$corner"
puts $handle [join {cell master cause chain chain_cells delay_ps chain_delay_ps hold_slack_ps needed needed_at_margin} "\t"]
set needed_count 0
set unconstrained 0
set worst ""
foreach inst $delay_cells {
    set name [$inst getName]
    set chain [chain_of $name]
    set slack [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        set slack ""
        set needed 0
        set margin_needed 0
        incr unconstrained
    } else {
        set needed [expr {$slack - [dict get $chain_delay $chain] < 0.0}]
        set margin_needed [expr {$slack - [dict get $chain_delay $chain] < $margin_hold}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    incr needed_count $needed
    puts $handle [join [list $name [[$inst getMaster] getName] [cause $inst] $chain [dict get $chain_cells $chain] \
        [format %.2f $delay($name)] [format %.2f [dict get $chain_delay $chain]] \
        [expr {$slack eq "" ? "" : [format %.2f $slack]}] $needed $margin_needed] "\t"]
}
close $handle

say "Hold delay cells of $::env(DEF), $mode mode at $corner with $::env(SPEF)"
say [format "%d delay cells in %d chains, %d needed, %d on no constrained hold path, worst hold slack through one %s ps" \
    [llength $delay_cells] [dict size $chain_cells] $needed_count $unconstrained $worst]
judge "every delay cell timed" [expr {$unconstrained < [llength $delay_cells]}] "$unconstrained of [llength $delay_cells] unconstrained"
finish $title
