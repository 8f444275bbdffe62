# figures go to the log and to FIGURES; each judged line starts with pass or FAIL
set failures 0
set report [open [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : "/dev/null"}] w]

proc say {text} {
    global report
    puts $text
    puts $report $text
    flush $report
}

proc judge {name ok figure} {
    global failures
    say "[expr {$ok ? "pass" : "FAIL"}]  $name: $figure"
    if {!$ok} { incr failures }
}

proc finish {title} {
    global failures report
    if {$failures} {
        say "$title FAIL ($failures)"
        close $report
        exit 1
    }
    say "$title PASS"
    close $report
    exit 0
}

# every named variable set, and the files among them readable
proc require {title names {files {}}} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            judge "input $name" 0 "not set"
        } elseif {$name in $files && ![file readable $::env($name)]} {
            judge "input $name" 0 "$::env($name) is missing"
        }
    }
    if {$::failures} { finish $title }
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# percentage of ratios within share of 1
proc within {ratios share} {
    set inside 0
    foreach ratio $ratios {
        if {abs($ratio - 1.0) <= $share} { incr inside }
    }
    expr {100.0 * $inside / max(1, [llength $ratios])}
}
