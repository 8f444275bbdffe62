# openroad -exit -no_init checks/rc_fit.tcl, with TECH_DIR, DEF (routed), SPEF (extracted), ESTIMATE (the folder of
# make grt-estimate), TABLE (the committed layer RC), FIT (where the fresh fit is written) and FIGURES set

source checks/verdict.tcl
source checks/routed_wires.tcl
set title "RC FIT"
require $title {TECH_DIR DEF SPEF ESTIMATE TABLE FIT} {DEF SPEF}
if {![file readable $::env(ESTIMATE)/nets.tsv]} {
    judge "input nets.tsv" 0 "$::env(ESTIMATE)/nets.tsv is missing"
    finish $title
}
source $::env(TECH_DIR)/kit.tcl
set_thread_count 4

# the kit's values, for comparison and for the vias; the set-up appends the committed table after them
set kit_layer {}
set kit_via {}
set handle [open $kit_rc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        if {![dict exists $kit_layer $layer]} { dict set kit_layer $layer [list $resistance $capacitance] }
    } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
        dict set kit_via $via $resistance
    }
}
close $handle

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set wires [routed_wires [ord::get_db_block]]

# Capacitance is fitted on each net's lengths by layer as the global-route estimate has them, since the table
# serves that estimate, whose routes run about 4% longer than the routed wires and put over a quarter of a net's
# wire on other layers. Resistance stays on the routed lengths: it differs 2.5 times between layers, and fitted
# on estimated lengths it matched only 35% of nets within 10%.
set estimated {}
set handle [open $::env(ESTIMATE)/nets.tsv]
set header [split [gets $handle] "\t"]
set columns [lmap layer {M2 M3 M4 M5 M6 M7} { lsearch $header ${layer}_um }]
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    dict set estimated [plain_name [lindex $fields 0]] [concat 0.0 [lmap column $columns { lindex $fields $column }]]
}
close $handle

# extracted totals: capacitance in fF and resistance in kohm, as the kit's Liberty counts them
set handle [open $::env(SPEF)]
fconfigure $handle -buffersize 1048576
set names {}
set extracted {}
set c_scale 1.0
set r_scale 1.0
set section ""
while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "*"} {
        if {[string match {\*D_NET *} $line]} {
            set net [lindex $line 1]
            set total [expr {[lindex $line 2] * $c_scale}]
            set resistance 0.0
            set section ""
        } elseif {$line eq "*RES"} {
            set section res
        } elseif {$line eq "*END"} {
            if {[dict exists $names $net]} { set net [dict get $names $net] }
            dict set extracted [plain_name $net] [list $total [expr {$resistance * $r_scale}]]
            set section ""
        } elseif {$line in {*CONN *CAP}} {
            set section ""
        } elseif {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
            dict set names "*$index" $name
        } elseif {[regexp {^\*C_UNIT ([0-9.]+) (\S+)} $line -> value unit]} {
            set c_scale [expr {$value * [dict get {PF 1e3 FF 1.0} $unit]}]
        } elseif {[regexp {^\*R_UNIT ([0-9.]+) (\S+)} $line -> value unit]} {
            set r_scale [expr {$value * [dict get {OHM 1e-3 KOHM 1.0} $unit]}]
        }
    } elseif {$section eq "res"} {
        set resistance [expr {$resistance + [lindex $line 3]}]
    }
}
close $handle
judge "extracted nets read" [expr {[dict size $extracted] > 0.9 * [dict size $wires]}] \
    "[dict size $extracted] in the SPEF, [dict size $wires] routed"

# Only nets of 20 um and more are fitted, since vias and pin shapes dominate shorter ones.
# Plain least squares: weighting each net by its extracted value, for relative error, left the median ratio at 0.94.
set layers {M1 M2 M3 M4 M5 M6 M7}
set fitted_layers {M2 M3 M4 M5 M6 M7}
set shortest 20.0
set count [llength $layers]
for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
        set normal_c($i,$j) 0.0
        set normal_r($i,$j) 0.0
    }
    set right_c($i) 0.0
    set right_r($i) 0.0
    set estimated_total($i) 0.0
    set routed_total($i) 0.0
}
set rows {}
dict for {name wire} $wires {
    set name [plain_name $name]
    if {![dict exists $extracted $name] || ![dict exists $estimated $name]} continue
    set lengths [dict get $wire lengths]
    set routed_row [lmap layer $layers { expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0} }]
    if {[tcl::mathop::+ {*}$routed_row] < $shortest} continue
    set estimated_row [dict get $estimated $name]
    if {[tcl::mathop::+ {*}$estimated_row] <= 0} continue
    lassign [dict get $extracted $name] capacitance resistance
    set via_resistance 0.0
    dict for {cut number} [dict get $wire cuts] {
        set via_resistance [expr {$via_resistance + $number * [dict get $kit_via $cut]}]
    }
    set wire_resistance [expr {$resistance - $via_resistance}]
    if {$capacitance <= 0 || $wire_resistance <= 0} continue
    lappend rows [list $name $estimated_row $routed_row $capacitance $wire_resistance [dict get $wire clock]]
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $estimated_row $i]
        set b [lindex $routed_row $i]
        set estimated_total($i) [expr {$estimated_total($i) + $a}]
        set routed_total($i) [expr {$routed_total($i) + $b}]
        set right_c($i) [expr {$right_c($i) + $a * $capacitance}]
        set right_r($i) [expr {$right_r($i) + $b * $wire_resistance}]
        for {set j 0} {$j < $count} {incr j} {
            set normal_c($i,$j) [expr {$normal_c($i,$j) + $a * [lindex $estimated_row $j]}]
            set normal_r($i,$j) [expr {$normal_r($i,$j) + $b * [lindex $routed_row $j]}]
        }
    }
}

# normal equations by Gaussian elimination with partial pivoting
proc solve {matrix_name right_name count} {
    upvar $matrix_name m $right_name b
    for {set i 0} {$i < $count} {incr i} {
        for {set j 0} {$j < $count} {incr j} { set a($i,$j) $m($i,$j) }
        set y($i) $b($i)
    }
    for {set k 0} {$k < $count} {incr k} {
        set pivot $k
        for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
            if {abs($a($i,$k)) > abs($a($pivot,$k))} { set pivot $i }
        }
        if {$a($pivot,$k) == 0.0} { error "singular fit: no wire in column $k" }
        for {set j 0} {$j < $count} {incr j} {
            lassign [list $a($k,$j) $a($pivot,$j)] a($pivot,$j) a($k,$j)
        }
        lassign [list $y($k) $y($pivot)] y($pivot) y($k)
        for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
            set factor [expr {$a($i,$k) / $a($k,$k)}]
            for {set j $k} {$j < $count} {incr j} { set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}] }
            set y($i) [expr {$y($i) - $factor * $y($k)}]
        }
    }
    set x {}
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set sum $y($i)
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} { set sum [expr {$sum - $a($i,$j) * [lindex $x [expr {$j - $i - 1}]]}] }
        set x [linsert $x 0 [expr {$sum / $a($i,$i)}]]
    }
    return $x
}
# the router puts little or no wire on M1, and then its column is held out
set has_m1 [expr {$routed_total(0) >= 1000.0 && $estimated_total(0) >= 1000.0}]
if {!$has_m1} {
    for {set j 0} {$j < $count} {incr j} { set normal_c(0,$j) [expr {$j == 0}]; set normal_c($j,0) [expr {$j == 0}] }
    for {set j 0} {$j < $count} {incr j} { set normal_r(0,$j) [expr {$j == 0}]; set normal_r($j,0) [expr {$j == 0}] }
    set right_c(0) 0.0
    set right_r(0) 0.0
}

# The capacitance of one layer is weakly told apart from that of a layer in the same direction: between two
# builds of the same netlist, M2 fell 4% and M4 rose 4% while the nets' fitted capacitance stayed the same.
# Each value is therefore held toward the kit's value times a scale common to all layers, with a tenth of
# an average layer's own weight in the fit; that held the values of the two builds within 1.5% of each other
# and cost under 2% of the nets within 10%.
set kit_c [lmap layer $layers { lindex [dict get $kit_layer $layer] 1 }]
set prior_fit 0.0
set prior_norm 0.0
set diagonal 0.0
foreach i [lrange [lsort -integer [array names routed_total]] 1 end] {
    set prior_fit [expr {$prior_fit + [lindex $kit_c $i] * $right_c($i)}]
    set diagonal [expr {$diagonal + $normal_c($i,$i) / ($count - 1)}]
    foreach j [lrange [lsort -integer [array names routed_total]] 1 end] {
        set prior_norm [expr {$prior_norm + [lindex $kit_c $i] * $normal_c($i,$j) * [lindex $kit_c $j]}]
    }
}
set scale [expr {$prior_fit / $prior_norm}]
set hold 0.1
foreach i [lrange [lsort -integer [array names routed_total]] 1 end] {
    set prior [expr {$scale * [lindex $kit_c $i]}]
    set weight [expr {$hold * $diagonal / ($prior * $prior)}]
    set normal_c($i,$i) [expr {$normal_c($i,$i) + $weight}]
    set right_c($i) [expr {$right_c($i) + $weight * $prior}]
}
set fit_c [solve normal_c right_c $count]
set fit_r [solve normal_r right_r $count]

# residuals of the fit on its own nets, against extraction
set ratios_c {}
set ratios_r {}
set ratios_clock {}
foreach row $rows {
    lassign $row name estimated_row routed_row capacitance wire_resistance clock
    set estimate_c 0.0
    set estimate_r 0.0
    foreach a $estimated_row b $routed_row c $fit_c r $fit_r {
        set estimate_c [expr {$estimate_c + $a * $c}]
        set estimate_r [expr {$estimate_r + $b * $r}]
    }
    lappend ratios_c [expr {$estimate_c / $capacitance}]
    if {$clock} { lappend ratios_clock [expr {$estimate_c / $capacitance}] }
    lappend ratios_r [expr {$estimate_r / $wire_resistance}]
}

# table and figures
say "Layer RC fitted to [llength $rows] routed nets of $shortest um and more: capacitance on their lengths by layer in"
say "the global-route estimate, resistance on their routed lengths"
say "routed layout: $::env(DEF)"
say "estimate: $::env(ESTIMATE)"
say "extraction: $::env(SPEF)"
say ""
say [format "%-5s %10s %10s %10s %10s %10s %10s" layer "estimate" "routed" "R kit" "R fit" "C kit" "C fit"]
say [format "%-5s %10s %10s %10s %10s %10s %10s" "" "um" "um" "ohm/um" "ohm/um" "fF/um" "fF/um"]
set table {}
foreach layer $layers c $fit_c r $fit_r i [lsort -integer [array names routed_total]] {
    lassign [dict get $kit_layer $layer] kit_r kit_c
    set note [expr {$layer in $fitted_layers ? "" : "  (not fitted, kit value kept)"}]
    if {$layer ni $fitted_layers} { lassign [list $kit_r $kit_c] r c }
    say [format "%-5s %10.0f %10.0f %10.2f %10.2f %10.4f %10.4f%s" $layer $estimated_total($i) $routed_total($i) \
        [expr {1e3 * $kit_r}] [expr {1e3 * $r}] $kit_c $c $note]
    if {$layer in $fitted_layers} { dict set table $layer [list $r $c] }
}
say ""
say [format "fit residual, capacitance on estimated lengths: median ratio %.3f, %.1f%% of nets within 10%%" [median $ratios_c] [within $ratios_c 0.10]]
if {[llength $ratios_clock]} {
    say [format "note  the %d clock nets among them: capacitance median ratio %.3f" [llength $ratios_clock] [median $ratios_clock]]
}
say [format "fit residual, resistance less vias on routed lengths: median ratio %.3f, %.1f%% of nets within 10%%" [median $ratios_r] [within $ratios_r 0.10]]

set handle [open $::env(FIT) w]
puts $handle "# Generated by checks/rc_fit.tcl from the routed layout's extraction, capacitance on the global-route estimate's"
puts $handle "# lengths; make layer-rc writes it again. Units are those of the kit's Liberty (kohm and fF per um)."
dict for {layer values} $table {
    lassign $values r c
    puts $handle [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer $r $c]
}
close $handle

# judged: a sane fit, and the committed table equal to it
foreach layer $fitted_layers i {1 2 3 4 5 6} {
    lassign [dict get $table $layer] r c
    set enough [expr {min($estimated_total($i), $routed_total($i))}]
    judge "$layer fitted on enough wire, with positive values" [expr {$enough >= 1000.0 && $r > 0 && $c > 0}] \
        [format "%.0f um, %.2f ohm/um, %.4f fF/um" $enough [expr {1e3 * $r}] $c]
}
set committed {}
if {[file readable $::env(TABLE)]} {
    set handle [open $::env(TABLE)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
            dict set committed $layer [list $r $c]
        }
    }
    close $handle
}
set stale {}
foreach layer $fitted_layers {
    if {![dict exists $committed $layer]} { lappend stale "$layer missing"; continue }
    foreach value [dict get $table $layer] old [dict get $committed $layer] kind {R C} {
        if {abs($old / $value - 1.0) > 0.02} { lappend stale [format "%s %s %.3g against %.3g" $layer $kind $old $value] }
    }
}
judge "committed table $::env(TABLE) within 2% of the fit" [expr {[llength $stale] == 0}] \
    [expr {[llength $stale] ? "[join $stale {, }]; make layer-rc writes it again" : "all 12 values"}]
finish $title
