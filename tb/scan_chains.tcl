# Traces each scan chain of a gate-level netlist from scan_in[i] to scan_out[i] and writes its length and
# polarity for the shift testbench, one line a chain. The order must match the stitch's chain list.
# tclsh tb/scan_chains.tcl netlist.v scan_chains.txt chains.out
lassign $argv netlist_file list_file out_file

# scan links: SI loads, buffer and inverter inputs, flop and buffer outputs
set loads [dict create]
set output [dict create]
set inverting [dict create]
set cell ""
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^ (\S+) +(\S+) +\(} $line -> cell_name instance]} {
        set cell ""
        if {[regexp {^(SDF|BUF|HB|INV|CKINV)} $cell_name -> kind]} {
            set cell [string trimleft $instance \\]
            if {$kind in {INV CKINV}} { dict set inverting $cell 1 }
        }
    } elseif {[regexp {^ assign (\S+) = (\S+);} $line -> target source]} {
        dict lappend loads $source [list assign $target]
        continue
    }
    if {$cell eq ""} continue
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^(){}]*)\)} $line] {
        set net [string trim $net]
        switch $pin {
            SI - A { dict lappend loads $net [list $cell $pin] }
            QN - Y { dict set output $cell $net }
        }
    }
}
close $handle

# next flop or the port behind a net, through buffers and inverters
proc next_stop {net port} {
    global loads output inverting
    set found {}
    set frontier [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $frontier] > 0} {
        set following {}
        foreach entry $frontier {
            lassign $entry current inversions
            if {$current eq $port} { lappend found [list port $inversions] }
            if {![dict exists $loads $current]} continue
            foreach load [dict get $loads $current] {
                lassign $load cell pin
                if {$pin eq "SI"} {
                    lappend found [list $cell $inversions]
                    continue
                }
                set onward [expr {$cell eq "assign" ? $pin : [dict get $output $cell]}]
                if {[dict exists $seen $onward]} continue
                dict set seen $onward 1
                lappend following [list $onward [expr {$inversions + [dict exists $inverting $cell]}]]
            }
        }
        set frontier $following
    }
    return $found
}

# the stitch's list, with the router's escapes taken off
set listed [dict create]
set handle [open $list_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+) (.+)$} $line -> chain name]} {
        dict lappend listed $chain [string map {\\ ""} $name]
    }
}
close $handle

set problems 0
set out [open $out_file w]
foreach chain [lsort -integer [dict keys $listed]] {
    set port "scan_out\[$chain\]"
    set net "scan_in\[$chain\]"
    set flops {}
    set inversions 0
    while 1 {
        set stops [next_stop $net $port]
        if {[llength $stops] != 1} {
            puts "chain $chain: [llength $stops] scan loads behind $net after [llength $flops] flops"
            incr problems
            break
        }
        lassign [lindex $stops 0] stop count
        incr inversions $count
        if {$stop eq "port"} break
        lappend flops $stop
        incr inversions
        set net [dict get $output $stop]
    }
    set expected [dict get $listed $chain]
    if {$flops ne $expected} {
        puts "chain $chain: netlist order differs from the chain list ([llength $flops] against [llength $expected] flops)"
        incr problems
    }
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    puts "chain $chain: [llength $flops] flops, $polarity"
    puts $out "$chain [llength $flops] [expr {$inversions % 2}]"
}
close $out
if {[dict size $listed] == 0} {
    puts "no chains in $list_file"
    incr problems
}
exit [expr {$problems > 0}]
