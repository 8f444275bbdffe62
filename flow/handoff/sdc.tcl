# One mode's constraints in a single file that needs nothing else: the committed files it sources are
# copied in, and the port delays that count from the tree's mean arrival become numbers of the final tree.
# tclsh flow/handoff/sdc.tcl MODE_SDC OUT LAYOUT LAYOUT_SHA256 CORNER=ARRIVALS...

lassign $argv mode_sdc out layout layout_sha256
set arrival_files [lrange $argv 4 end]

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# {corner {clock {pin late early mean}}}, from the timer's reading of the committed constraints
set arrivals [dict create]
foreach argument $arrival_files {
    lassign [split $argument =] corner path
    foreach line [split [read_text $path] "\n"] {
        if {[llength $line] == 5} { dict set arrivals $corner [lindex $line 0] [lrange $line 1 end] }
    }
}
set corners [dict keys $arrivals]
if {[llength $corners] < 2} { error "arrivals of [llength $corners] corners, expected a slow and a fast one" }

proc per_corner {clock field} {
    set values {}
    foreach corner $::corners {
        if {![dict exists $::arrivals $corner $clock]} { error "no arrival of $clock at $corner" }
        lappend values $corner [format %.3f [lindex [dict get $::arrivals $corner $clock] $field]]
    }
    return $values
}

set lines [list \
    "# Port delays count from the clock arrival in the final tree of $layout" \
    "# (sha256 $layout_sha256), which differs by corner: set corner to [join $corners { or }] before reading." \
    "if {!\[info exists ::corner\]} { set ::corner [lindex $corners 0] }" \
    ""]

# Each port delay of the committed constraints counts from a register's clock pin, which the timer reads
# at its late arrival for -max and its early arrival for -min. The numbers here are those arrivals.
set clocks [dict create]
set propagated 0
proc add_file {path} {
    global lines clocks propagated
    set folder [file dirname $path]
    foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
        if {[regexp {^source \$constraints/(\S+)$} $line -> name]} {
            add_file [file join $folder $name]
            continue
        }
        if {[regexp {^source } $line] || [regexp {^set constraints } $line]} continue

        # the speed grade's period, which the committed constraints take from the environment, as a number
        if {[regexp {^if \{!\[info exists ::env\(IRU_CORE_PERIOD\)\]\} \{$} $line]} {
            set skip_guard 1
            continue
        }
        if {[info exists skip_guard]} {
            if {$line eq "\}"} { unset skip_guard }
            continue
        }
        if {[regexp {^set core_period \$::env\(IRU_CORE_PERIOD\)$} $line]} {
            if {![info exists ::env(IRU_CORE_PERIOD)]} { error "IRU_CORE_PERIOD is unset: the hand-off needs the grade's core period" }
            lappend lines "set core_period $::env(IRU_CORE_PERIOD)"
            continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            if {!$propagated} {
                lappend lines "# clocks are propagated, since the arrivals below are those of the built tree" "set_propagated_clock \[all_clocks\]"
                set propagated 1
            }
            set registers [join [lmap corner $::corners { string cat [lindex [dict get $::arrivals $corner $clock] 0] " ($corner)" }] {, }]
            set means [join [lmap {corner mean} [per_corner $clock 3] { string cat "$mean ps ($corner)" }] { and }]
            lappend lines "# $clock reaches its registers $means after the pin on average. Port delays count from the" \
                "# register nearest that mean, at its late arrival for -max and early for -min: $registers." \
                "set ${variable}_late \[dict get {[per_corner $clock 1]} \$::corner\]" \
                "set ${variable}_early \[dict get {[per_corner $clock 2]} \$::corner\]"
            dict set clocks $variable $clock
            continue
        }
        if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> direction variable side delay objects]} {
            if {![dict exists $clocks $variable]} { error "$path: $variable is not a clock arrival: $line" }
            set arrival [expr {$side eq "max" ? "\$${variable}_late" : "\$${variable}_early"}]
            set sign [expr {$direction eq "input" ? "+" : "-"}]
            lappend lines "set_${direction}_delay -clock [dict get $clocks $variable] -$side \[expr {$delay $sign $arrival}\] $objects"
            continue
        }
        lappend lines $line
    }
}
add_file $mode_sdc

set text [join $lines "\n"]
foreach leftover {at_mean_arrival mean_clock_arrival "\{*\}\$" "info script" "\$constraints" "\nsource " "::env("} {
    if {[string first $leftover $text] >= 0} { error "$mode_sdc: '$leftover' is left in the hand-off constraints" }
}
set stream [open $out w]
puts $stream $text
close $stream
