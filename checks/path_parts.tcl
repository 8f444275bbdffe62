# {name {slack arrival launch_clock capture_clock crpr setup}} in seconds, for the worst setup path to each
# of pins; the clock parts come from the JSON report, which both timers write
proc path_parts {pins scratch} {
    set options [list -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]

    # A pin can end paths of several groups (a clock and a set_max_delay, say): the worst counts.
    # Each report frees the paths of the last, so their figures are read first.
    set figures {}
    foreach path_end [find_timing_paths {*}$options] {
        set name [get_full_name [$path_end pin]]
        set slack [$path_end slack]
        if {[dict exists $figures $name] && [lindex [dict get $figures $name] 0] <= $slack} continue
        dict set figures $name [list $slack [$path_end data_arrival_time] [$path_end target_clk_delay] [$path_end margin]]
    }
    report_checks {*}$options -format json > $scratch
    set handle [open $scratch]
    set report [read $handle]
    close $handle

    set starts [lmap pair [regexp -all -indices -inline {\{\s*"type":} $report] { lindex $pair 0 }]
    lappend starts [string length $report]
    set clocks {}
    foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set check [string range $report $start $end]
        if {![regexp {"endpoint": "([^"]*)"} $check -> name] || ![regexp {"slack": ([-0-9.e+]+)} $check -> slack]} continue
        set name [string map {\\\\ \\} $name]
        if {[dict exists $clocks $name] && [lindex [dict get $clocks $name] 0] <= $slack} continue

        # launch clock: the last arrival on the source clock path, where the path has one
        set launch 0.0
        set first [string first {"source_clock_path"} $check]
        if {$first >= 0} {
            set clock_path [string range $check $first [string first {"source_path"} $check]]
            set launch [lindex [regexp -all -inline {"arrival": ([-0-9.e+]+)} $clock_path] end]
        }
        set crpr 0.0
        regexp {"crpr": ([-0-9.e+]+)} $check -> crpr
        dict set clocks $name [list $slack $launch $crpr]
    }

    set parts {}
    dict for {name values} $figures {
        lassign $values slack arrival capture setup
        lassign [expr {[dict exists $clocks $name] ? [dict get $clocks $name] : {0 0.0 0.0}}] -> launch crpr
        dict set parts $name [list $slack $arrival $launch $capture $crpr $setup]
    }
    return $parts
}
