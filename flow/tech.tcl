# Only chooses from the installed kit or narrows it, and copies or changes none of its files.
set out [lindex $argv 0]
set platform $env(FLOW_HOME)/platforms/asap7
set pdk $env(PDK_ROOT)/asap7
file mkdir $out

foreach path [list $platform/lib/NLDM $platform/lef $pdk] {
    if {![file isdirectory $path]} { error "kit folder $path is missing" }
}

proc kit_file {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} { error "expected one kit file for $pattern, found [llength $found]" }
    return [lindex $found 0]
}

# threshold flavours and corners
set flavours {R L SL}
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corner_tags {slow SS fast FF}
set libs [dict create slow {} fast {}]
foreach {corner tag} $corner_tags {
    foreach flavour $flavours {
        foreach {family release} $families {
            dict lappend libs $corner [kit_file "$platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${tag}_nldm_${release}.lib*"]
        }
    }
}

# macros have a typical view only, so it stands in at both corners
set macros {fakeram7_256x34 fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_128x64}
set macro_libs [lmap name $macros { kit_file $platform/lib/NLDM/$name.lib }]
set macro_lefs [lmap name $macros { kit_file $platform/lef/$name.lef }]

set tech_lef [kit_file $platform/lef/asap7_tech_1x_201209.lef]
set cell_lefs [lmap flavour $flavours { kit_file $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]

# layers: signals on M1 to M7, the router starts at M2, M8 and M9 carry power only
set rc [open $platform/setRC.tcl]
set rc_lines [split [read $rc] "\n"]
close $rc
set rc_out [open $out/rc.tcl w]
foreach line $rc_lines {
    if {[regexp {^set_(layer|wire)_rc} $line]} { puts $rc_out $line }
}
# M2 to M7 as fitted to this block's extraction, in place of the kit's values
set fit [open tech/iru_layer_rc.tcl]
foreach line [split [read $fit] "\n"] {
    if {[regexp {^set_layer_rc -layer M[2-7] } $line]} { puts $rc_out $line }
}
close $fit
# the kit gives M8 and M9 no resistance, which stops grid analysis; values from the extraction rules
# the capacitance is a token value, like the kit's own for M1, since no signal runs there
puts $rc_out "set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1e-10"
puts $rc_out "set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1e-10"
close $rc_out

set kit [open $out/kit.tcl w]
puts $kit "set kit_platform [list $platform]"
puts $kit "set kit_tech_lef [list $tech_lef]"
puts $kit "set kit_cell_lefs [list $cell_lefs]"
puts $kit "set kit_macro_lefs [list $macro_lefs]"
puts $kit "set kit_slow_libs [list [dict get $libs slow]]"
puts $kit "set kit_fast_libs [list [dict get $libs fast]]"
puts $kit "set kit_macro_libs [list $macro_libs]"
puts $kit "set kit_macros [list $macros]"
puts $kit "set kit_site asap7sc7p5t"
puts $kit "set kit_tracks [list [kit_file $platform/openRoad/make_tracks.tcl]]"
# rc.tcl is found beside this file when it is read, so that the kit names no build folder
puts $kit {set kit_rc [file join [file dirname [info script]] rc.tcl]}
puts $kit "set kit_rcx_rules [list [kit_file $platform/rcx_patterns.rules]]"
puts $kit "set kit_signal_layers {M2 M7}"
# clocks from M4 up, where the kit gives 20.3 ohm/um against 46.2 on M2
puts $kit "set kit_clock_layers {M4 M7}"
puts $kit "set kit_power_layers {M8 M9}"
puts $kit "set kit_tap_cell TAPCELL_ASAP7_75t_R"
puts $kit "set kit_tap_distance 25"
close $kit

# layout streaming: the kit's layer map, views and cell layouts, a file a line after its kind
set stream [open $out/stream.txt w]
puts $stream "layer_map [kit_file $platform/KLayout/asap7.lyt]"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $stream "lef $lef"
}
foreach flavour $flavours {
    puts $stream "gds [kit_file $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds]"
}
close $stream

# plain file lists for synthesis, slow corner, kit libraries first and macros last
set list [open $out/slow_libs.f w]
puts $list [join [concat [dict get $libs slow] $macro_libs] "\n"]
close $list
