# static drop on the slow corner's power, with each macro at the specification's figure
dict for {master watts} $macro_power {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
        }
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $::env(RESULTS)/$net.vsrc \
        -voltage_file $::env(REPORTS)/$::env(STAGE).$net.voltage.csv
}
