# the final netlist at one corner, with that corner's extraction

source $::env(TECH_DIR)/kit.tcl
set corner $::env(CORNER)
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
    suppress_message ORD 2011
}

if {[info commands read_lef] ne ""} {
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
        read_lef $lef
    }
}

# the macros have a typical view only, which stands in at both corners
set corner_libs [dict create SS $kit_slow_libs FF $kit_fast_libs]
foreach lib [concat [dict get $corner_libs $corner] $kit_macro_libs] {
    if {![string match *_SEQ_* [file tail $lib]]} {
        read_liberty $lib
        continue
    }
    # The clock gates' clock arcs hold only when (ENA) + (!ENA * SE), and OpenSTA passes no edge through
    # a gate whose SE is held at 1, so in shift every register behind a gate went untimed. The
    # sequential library is read from a copy without that condition.
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text
    set copy $::env(HANDOFF_WORK)/[pid]_[file tail $lib]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
    file delete $copy
}

if {![info exists ::env(MODEL)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(SPEF)
    return
}

# the block's timing model as the one instance of a top with the block's ports, taken from its netlist
read_liberty $::env(MODEL)
set stream [open $::env(NETLIST)]
set ports {}
set declarations {}
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\S+\]\s+)?(\S+);$} $line -> direction range port]} {
        lappend declarations $line
        lappend ports $port
    } elseif {[llength $ports]} {
        break
    }
}
close $stream
set top $::env(HANDOFF_WORK)/$::env(DESIGN)_model_top.v
set stream [open $top w]
puts $stream "module $::env(DESIGN)_model_top ([join $ports {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "$::env(DESIGN) model ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $top
link_design $::env(DESIGN)_model_top
