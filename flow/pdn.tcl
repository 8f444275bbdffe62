# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5, mesh on M8 and M9 where the supply enters
# The M5 pitch is half the kit's, so that no rail runs more than 1.35 um from a strap, or about
# 2.7 um at a row's end beside a macro; on the thin rails a busy cell 5 um out dropped 15 mV alone.
# M6 has no straps: it is the only horizontal layer over the macros, and the mesh above makes them unneeded.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# Straps of 1.6 um need 1 um between them over long runs.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.105
# M9 repeats at a fifth of the bump pitch, with a VDD strap on the die's centre line,
# so that every bump of either rail lands on a strap of its own net
set mesh_pitch [expr {$feed_pitch / 5}]
set mesh_offset [expr {fmod(($die_urx - $die_llx) / 2 - 1.0, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$mesh_pitch / 2 - 2.0}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# M6 and M7 carry signals, so the mesh is reached by stacks from the M5 straps. Two rows of cuts
# keep each stack's pads on M6 and M7 to about three tracks, where a full array took 25 on M6 at every
# crossing and closed its tracks under the M8 straps; the cut pitches keep V6 and V8 at the deck's spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: straps of their own on M5 cross every M4 supply pin inside the outline, where the core's
# straps met some pins only at their ends and left those vias unbuilt; stacks join them to the mesh
# The halo above and below a macro stays inside the stack gap. One that reached over the stacked
# neighbour cut that macro's straps about 1 um short at each end, so they missed its end pins and
# the mesh straps there.
set macro_grid_halo [list $macro_halo [expr {$macro_stack_gap - 0.08}]]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2

# small macros of the east side
# A second-stage macro draws about 4 mW, two to five times the power per area of a large one, through
# the few places where its straps cross the mesh. With two-row stacks those cuts alone dropped about
# 30 mV, so here the straps are three times as dense and the stacks have four rows of cuts. Full
# arrays under the 1.6 um M8 straps drew M6 pads taller than the deck's 640 nm (M6.W.2). Signals still
# cross these macros on M6 between the M8 straps.
define_pdn_grid -name second_stage -voltage_domains CORE -macro -cells {fakeram_32x46} -halo $macro_grid_halo
add_pdn_stripe -grid second_stage -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.6
add_pdn_connect -grid second_stage -layers {M4 M5}
add_pdn_connect -grid second_stage -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

# The walk-context files get the dense straps but keep two-row stacks: full arrays over them left
# one M6 track a gcell for the signals that cross them, and overflowed there.
define_pdn_grid -name walk_context -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo $macro_grid_halo
add_pdn_stripe -grid walk_context -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.6
add_pdn_connect -grid walk_context -layers {M4 M5}
add_pdn_connect -grid walk_context -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2

pdngen -failed_via_report $::env(REPORTS)/pdn_failed_vias.rpt

# Supply feed points on M9, a bump pitch apart for each rail. A VDD bump sits on the M9 strap nearest
# the die's centre, and each VSS bump half a bump pitch north of a VDD bump, on the VSS strap beside it,
# so that both rails come as near the die's edges.
# Sign-off takes them as [power] sources, and the flow's own drop analysis as voltage sources.
proc straps {net_name layer_name} {
    set found {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend found [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    return [lsort -real -index 0 -unique $found]
}

proc first_feed {low centre offset} {
    global feed_pitch
    set start [expr {$centre + $offset}]
    return [expr {$start - $feed_pitch * floor(($start - $low) / $feed_pitch)}]
}

proc nearest {straps x} {
    lindex [lsort -real -index 0 [lmap strap $straps { list [expr {abs([lindex $strap 0] - $x)}] {*}$strap }]] 0
}
set centre_x [lindex [nearest [straps VDD M9] [expr {($die_llx + $die_urx) / 2}]] 1]
set centre_y [expr {($die_lly + $die_ury) / 2}]

set sources [open $::env(RESULTS)/power_sources.toml w]
puts $sources "# generated by flow/pdn.tcl at the floorplan (make floorplan); bumps on a $feed_pitch um pitch for each rail"
puts $sources "\[power\]"
foreach {net offset_x offset_y volts} [list VDD 0.0 0.0 $supply_volts VSS [expr {$mesh_pitch / 2}] [expr {$feed_pitch / 2}] 0.0] {
    set net_straps [straps $net M9]
    set points {}
    for {set y [first_feed $die_lly $centre_y $offset_y]} {$y < $die_ury} {set y [expr {$y + $feed_pitch}]} {
        for {set x [first_feed $die_llx $centre_x $offset_x]} {$x < $die_urx} {set x [expr {$x + $feed_pitch}]} {
            lassign [nearest $net_straps $x] gap centre low high
            if {$gap > 0.05 || $y < $low || $y > $high} continue
            lappend points [list $centre $y]
        }
    }
    puts $sources "sources.$net = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] {, }]\]"
    set vsrc [open $::env(RESULTS)/$net.vsrc w]
    foreach point $points {
        puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" {*}$point $feed_size $volts]
    }
    close $vsrc
}
close $sources
