# inputs of eqcheck
#   tclsh tools/equiv_job.tcl job KIT_TCL TOP BUDGET_S           the job file
#   tclsh tools/equiv_job.tcl libs KIT_TCL                       --lib flags for gatesyn ref
#   tclsh tools/equiv_job.tcl netlist NETLIST TOP PORT           the netlist without the output PORT

lassign $argv what

proc kit_libs {kit} {
    source $kit
    return [concat $kit_slow_libs $kit_macro_libs]
}

switch $what {
    job {
        lassign $argv - kit top budget
        puts "input_paths:"
        puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
        puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
        puts "verilog_design1_top: '$top'"
        puts "verilog_design2_top: '$top'"
        puts "liberty_files: \[[join [lmap lib [kit_libs $kit] { string cat ' $lib ' }] {, }]\]"
        puts "mode: replace"
        # reads past the end of the 59-entry arrays are x in the RTL
        puts "golden_x: dont_care"
        puts "coarse_cells: true"
        puts "clock: \['clk', 'fab_clk'\]"
        puts "control_rule: off"
        puts "constants: {scan_en: 0}"
        puts "hints: \['in/st'\]"
        puts "report_json: 'report.json'"
        puts "log_file: 'eq.log'"
        puts "budget_wall_s: $budget"
    }
    libs {
        lassign $argv - kit
        puts [join [lmap lib [kit_libs $kit] { string cat --lib " " $lib }]]
    }
    netlist {
        lassign $argv - netlist top port
        set handle [open $netlist]
        set text [read $handle]
        close $handle
        # the port list is the module's first statement
        set start [string first "module $top (" $text]
        set end [string first ";" $text $start]
        set header [string range $text $start $end]
        set ports [lmap name [split [string range $header [string length "module $top ("] end-2] ,] { string trim $name }]
        if {[lsearch -exact $ports $port] < 0} { error "$netlist: $top has no port $port" }
        set ports [lsearch -all -inline -not -exact $ports $port]
        set text [string replace $text $start $end "module $top ([join $ports {, }]);"]
        set declaration [regexp -inline -line "^ *output (\\\[\[0-9:\]+\\\] )?$port;\$" $text]
        if {$declaration eq ""} { error "$netlist: no output declaration of $port" }
        set at [string first [lindex $declaration 0] $text]
        set text [string replace $text $at [expr {$at + [string length [lindex $declaration 0]] - 1}] " wire [lindex $declaration 1]$port;"]
        puts -nonewline $text
    }
}
