#!/bin/bash
# Each layout figure must fail on a bad input, with its own FAIL line.
# checks/figures_selftest.sh tech_dir design results parasitics layer_rc estimate
set -u
tech=$1
design=$2
results=$3
parasitics=$4
layer_rc=$5
estimate=$6
work=build/figures-selftest
rm -rf $work
mkdir -p $work/constraints
status=0

# expect name log pattern: the run must have failed, on the line that the pattern matches
expect() {
  local name=$1 code=$2 log=$3 pattern=$4
  if [ $code -eq 0 ]; then
    echo "selftest: $name passed a bad input"
    status=1
  elif ! grep -q "$pattern" $log; then
    echo "selftest: $name failed, but not on '$pattern' (see $log)"
    status=1
  else
    echo "selftest: $name fails as it should: $(grep -m1 "$pattern" $log)"
  fi
}

run() {
  local log=$1
  shift
  env "$@" > $log 2>&1
}

# every logic cell swapped to SLVT
sed -e '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $results/3_place.def > $work/slvt.def
run $work/slvt.log TECH_DIR=$tech DEF=$work/slvt.def openroad -exit -no_init checks/slvt_share.tcl
expect "SLVT share" $? $work/slvt.log "^FAIL  SLVT at most 28%"

# a floorplan whose die is 4 um wider than the outline
awk '/^DIEAREA / { $7 += 4000 } { print }' $results/2_floorplan.def > $work/wide_die.def
run $work/utilization.log TECH_DIR=$tech DESIGN=$design NETLIST=$results/synth.v DEF=$work/wide_die.def \
  openroad -exit -no_init checks/utilization.tcl
expect "utilization" $? $work/utilization.log "^FAIL  die is the 62% outline"

# a netlist with one cell that the kit does not have
sed '0,/^  AO32x1_ASAP7_75t_R /s//  AO32x9_ASAP7_75t_R /' $results/synth.v > $work/unknown_cell.v
run $work/utilization_cell.log TECH_DIR=$tech DESIGN=$design NETLIST=$work/unknown_cell.v DEF=$results/2_floorplan.def \
  openroad -exit -no_init checks/utilization.tcl
expect "utilization, unknown cell" $? $work/utilization_cell.log "^FAIL  every instance's cell known: 1 unknown"

# a committed layer table whose M4 capacitance is 30% high against a fresh fit, the other values as fitted
run $work/rc_fit_fresh.log TECH_DIR=$tech DEF=$results/6_final.def SPEF=$parasitics/SS.spef ESTIMATE=$estimate \
  TABLE=$layer_rc FIT=$work/fit.tcl openroad -exit -no_init -threads 4 checks/rc_fit.tcl
awk '/-layer M4 / { $NF = sprintf("%.5E", $NF * 1.3) } { print }' $work/fit.tcl > $work/layer_rc.tcl
run $work/rc_fit.log TECH_DIR=$tech DEF=$results/6_final.def SPEF=$parasitics/SS.spef ESTIMATE=$estimate \
  TABLE=$work/layer_rc.tcl FIT=$work/refit.tcl openroad -exit -no_init -threads 4 checks/rc_fit.tcl
expect "RC fit" $? $work/rc_fit.log "^FAIL  committed table.*fit: M4 C [0-9.e-]* against [0-9.e-]*; make"

# a clock-path slew limit far under the tree's slew
cp constraints/*.sdc $work/constraints/
echo 'set_max_transition -clock_path 20 [all_clocks]' >> $work/constraints/${design}_func.sdc
run $work/clock_slew.log TECH_DIR=$tech DESIGN=$design NETLIST=$results/6_final.v SPEF=$parasitics/SS.spef CORNER=SS \
  MODE=func SDC=$work/constraints/${design}_func.sdc sta -no_splash -exit -threads 4 checks/clock_slew.tcl
expect "clock slew" $? $work/clock_slew.log "^FAIL  every clock tree pin within its limit"

# constraints that set no clock-path limit
sed -e '/set_max_transition -clock_path/d' constraints/${design}_func.sdc > $work/constraints/${design}_func_open.sdc
run $work/clock_slew_open.log TECH_DIR=$tech DESIGN=$design NETLIST=$results/6_final.v SPEF=$parasitics/SS.spef CORNER=SS \
  MODE=func SDC=$work/constraints/${design}_func_open.sdc sta -no_splash -exit -threads 4 checks/clock_slew.tcl
expect "clock slew without limit" $? $work/clock_slew_open.log "^FAIL  the SDC limits clock-path slew"

# extraction with every capacitance doubled
awk '/^\*D_NET/ { $3 = $3 * 2 } /^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } cap && NF >= 3 { $NF = $NF * 2 } { print }' \
  $parasitics/SS.spef > $work/doubled.spef
run $work/correlation.log TECH_DIR=$tech DESIGN=$design DEF=$results/6_final.def SPEF=$work/doubled.spef \
  SDC=constraints/${design}_func.sdc ESTIMATE=$estimate ENDPOINTS=$work/endpoints.tsv \
  openroad -exit -no_init -threads 4 checks/correlation.tcl
expect "correlation" $? $work/correlation.log "^FAIL  median ratio within 5%"

# An estimate whose endpoints read the extracted slack passes the slack bar, and fails it once they read
# 40 ps less. The first run gives the extracted slack of each endpoint.
run $work/correlation_plain.log TECH_DIR=$tech DESIGN=$design DEF=$results/6_final.def SPEF=$parasitics/SS.spef \
  SDC=constraints/${design}_func.sdc ESTIMATE=$estimate ENDPOINTS=$work/endpoints.tsv \
  openroad -exit -no_init -threads 4 checks/correlation.tcl
mkdir -p $work/exact $work/late
cp $estimate/nets.tsv $estimate/lengths.tsv $estimate/estimate.spef $work/exact/
cp $estimate/nets.tsv $estimate/lengths.tsv $estimate/estimate.spef $work/late/
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { print "endpoint", "slack_ps"; next }
  { print $1, $8 }' $work/endpoints.tsv > $work/exact/endpoints.tsv
awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $2 = $2 - 40 } { print }' $work/exact/endpoints.tsv > $work/late/endpoints.tsv
run $work/correlation_exact.log TECH_DIR=$tech DESIGN=$design DEF=$results/6_final.def SPEF=$parasitics/SS.spef \
  SDC=constraints/${design}_func.sdc ESTIMATE=$work/exact ENDPOINTS=$work/endpoints_exact.tsv \
  openroad -exit -no_init -threads 4 checks/correlation.tcl
if grep -q "^pass  every one within 30 ps" $work/correlation_exact.log; then
  echo "selftest: correlation slack passes an exact estimate: $(grep -m1 'every one within 30 ps' $work/correlation_exact.log)"
else
  echo "selftest: correlation slack does not pass an exact estimate (see $work/correlation_exact.log)"
  status=1
fi
run $work/correlation_slack.log TECH_DIR=$tech DESIGN=$design DEF=$results/6_final.def SPEF=$parasitics/SS.spef \
  SDC=constraints/${design}_func.sdc ESTIMATE=$work/late ENDPOINTS=$work/endpoints_late.tsv \
  openroad -exit -no_init -threads 4 checks/correlation.tcl
expect "correlation slack" $? $work/correlation_slack.log "^FAIL  every one within 30 ps"

rm -rf $work/slvt.def $work/short_core.def $work/doubled.spef $work/exact $work/late
exit $status
