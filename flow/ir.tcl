# Static drop on the slow corner's power. A macro draws its Liberty power, which is mostly the clock
# pin's energy, and the specification's figure on top, as sign-off counts it.
set listing $::env(REPORTS)/$::env(STAGE).macro_power.rpt
dict for {master watts} $macro_power {
    set cells [get_cells -hierarchical -filter "ref_name == $master" *]
    if {[llength $cells] == 0} continue
    report_power -instances $cells -corner slow -digits 4 > $listing
    set report [open $listing]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)$} $line -> liberty_watts name] && [string is double $liberty_watts]} {
            set_pdnsim_inst_power -inst $name -power [expr {$liberty_watts + $watts}] -corner slow
        }
    }
    close $report
}
file delete $listing

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $::env(RESULTS)/$net.vsrc \
        -voltage_file $::env(REPORTS)/$::env(STAGE).$net.voltage.csv
}
