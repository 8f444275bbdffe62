# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9 where the supply enters
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M8 pairs lie in every other gap between M6 pairs, so that each stack from M5 to M8 finds room on M6.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.2 -pitch 10.8 -offset 2.505
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries signals, so the mesh is reached by stacks from the M5 straps;
# the cut pitches keep the stacked V6 and the V8 arrays at the deck's spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the M5 straps cross their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $::env(REPORTS)/pdn_failed_vias.rpt

# Supply feed points on M9, a bump pitch apart for each rail, with the VSS bumps midway between VDD's.
# Each point sits on the nearest M9 strap of its net. Sign-off takes them as [power] sources,
# and the flow's own drop analysis as voltage sources.
proc strap_centres {net_name layer_name} {
    set centres {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    return [lsort -real -unique $centres]
}

set sources [open $::env(RESULTS)/power_sources.toml w]
puts $sources "\[power\]"
foreach {net offset volts} [list VDD 0.0 $supply_volts VSS [expr {$feed_pitch / 2}] 0.0] {
    set centres [strap_centres $net M9]
    set points {}
    for {set y [expr {$die_lly + $feed_pitch / 4 + $offset}]} {$y < $die_ury} {set y [expr {$y + $feed_pitch}]} {
        for {set x [expr {$die_llx + $feed_pitch / 4 + $offset}]} {$x < $die_urx} {set x [expr {$x + $feed_pitch}]} {
            set nearest [lindex [lsort -real -index 1 [lmap centre $centres { list $centre [expr {abs($centre - $x)}] }]] 0 0]
            lappend points [list $nearest $y]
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
