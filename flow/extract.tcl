source $::env(TECH_DIR)/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# The technology LEF and the extraction rules give the cuts no resistance, so each cut takes the
# kit's own value from its RC set-up, where it is given in kilohms.
set tech [ord::get_db_tech]
set rc [open $kit_rc]
foreach line [split [read $rc] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
        [$tech findLayer $cut] setResistance [format %.6g [expr {$kilohms * 1000.0}]]
    }
}
close $rc

# first model of the rules, one file for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(SPEF)
