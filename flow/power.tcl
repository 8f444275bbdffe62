# openroad -exit -no_init flow/power.tcl, with TECH_DIR, DESIGN, DEF, SAIF, SAIF_SCOPE and SDC set;
# SPEF may be empty, and the routed wires are then extracted here

source $::env(TECH_DIR)/kit.tcl
source flow/$::env(DESIGN)/settings.tcl
set_thread_count 4

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}

# typical corner, as sign-off judges power; the macros have their typical view only
foreach slow $kit_slow_libs {
    set typical [string map {_SS_ _TT_} $slow]
    if {$typical eq $slow || ![file readable $typical]} { error "no typical view of $slow" }
    read_liberty $typical
}
foreach lib $kit_macro_libs {
    read_liberty $lib
}
read_def $::env(DEF)

# parasitics
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    report_parasitic_annotation
    set parasitics $::env(SPEF)
} else {
    extract_parasitics -ext_model_file $kit_rcx_rules
    set parasitics "extracted from $::env(DEF)"
}
read_sdc $::env(SDC)

# activity of the scope's nets from the SAIF, set on every pin of each net
# The simulation traces the netlist's nets, not the pins inside the cells, which read_saif would need.
# In a simulation without delays a net and its pins switch alike.
set scope [concat [split $::env(SAIF_SCOPE) /] NET]
set seconds {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
set per_unit [sta::time_ui_sta 1.0]
set saif [open $::env(SAIF)]
set path {}
set activities {}
while {[gets $saif line] >= 0} {
    if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> count unit]} {
        set timescale [expr {$count * [dict get $seconds $unit]}]
    } elseif {[regexp {^\s*\(DURATION\s+(\S+)\)} $line -> duration]} {
        set duration [expr {$duration * $timescale}]
    } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path $name
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
        lappend path NET
    } elseif {[regexp {^\s*\)\s*$} $line]} {
        set path [lrange $path 0 end-1]
    } elseif {$path eq $scope && [regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)} $line -> name high toggles]} {
        lappend activities [string map {\\ {}} $name] [expr {$high * $timescale / $duration}] \
            [expr {$toggles / $duration * $per_unit}]
    }
}
close $saif

set annotated 0
set nets 0
foreach {name duty density} $activities {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
    incr nets
}

# share of the cells' pins that took their activity from the SAIF
set pins 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { incr pins }
    }
}
set annotated_pct [expr {100.0 * $annotated / max(1, $pins)}]

report_power

# design_power lists internal, switching, leakage and total for the design, then for each group
# in the order sequential, combinational, clock, macro, pad
set power [sta::design_power [sta::cmd_scene]]
set groups {total sequential combinational clock macro pad}
foreach group $groups index {0 4 8 12 16 20} {
    lassign [lrange $power $index [expr {$index + 3}]] internal switching leakage total
    dict set watts $group [dict create internal $internal switching $switching leakage $leakage total $total]
}

# the specification's macro power, on top of the macros' Liberty power
set adders 0.0
puts "\nmacro adders"
dict for {master adder} $macro_power {
    set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
    puts [format "  %-20s %3d x %.1f mW" $master $count [expr {1e3 * $adder}]]
    set adders [expr {$adders + $count * $adder}]
}

proc milliwatts {group kind} {
    return [format %.2f [expr {1e3 * [dict get $::watts $group $kind]}]]
}
puts ""
puts "parasitics: $parasitics"
puts [format "activity: %s, scope %s, %.1f ns, %d of %d nets in the layout" $::env(SAIF) $::env(SAIF_SCOPE) \
    [expr {$duration * 1e9}] $nets [llength [get_nets *]]]
puts [format "annotated: %d of %d pins (%.2f%%)" $annotated $pins $annotated_pct]
puts [format "POWER total_mw=%.2f internal_mw=%s switching_mw=%s leakage_mw=%s macro_mw=%.2f clock_mw=%s sequential_mw=%s combinational_mw=%s annotated_pct=%.2f" \
    [expr {1e3 * ([dict get $watts total total] + $adders)}] \
    [milliwatts total internal] [milliwatts total switching] [milliwatts total leakage] \
    [expr {1e3 * ([dict get $watts macro total] + $adders)}] \
    [milliwatts clock total] [milliwatts sequential total] [milliwatts combinational total] $annotated_pct]

# Fewer than 90% of the pins annotated means that the SAIF's names or scope do not match the netlist.
if {$annotated_pct < 90.0} {
    puts "POWER FAIL: activity on [format %.2f $annotated_pct]% of the pins, 90% needed"
    exit 1
}
puts "POWER PASS"
