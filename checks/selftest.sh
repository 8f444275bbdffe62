#!/bin/bash
# Shows that the project's own layout checks fail on bad inputs: a macro turned to E, a scan chain cut at
# one flop, and a constraint that matches nothing. Each check must print its FAIL line and exit 1.
# checks/selftest.sh tech_dir floorplan.def placed.def synchronizer_list
set -u
tech=$1
floorplan=$2
placed=$3
sync_list=$4
work=build/checks-selftest
rm -rf $work
mkdir -p $work/constraints
status=0

# a macro in orientation E and an interrupt pin on the west edge
awk '
  /fakeram_256x128/ && !turned { sub(/ (N|FN|S|FS) ;/, " E ;"); turned = 1 }
  { print }
' $floorplan > $work/turned.def
if TECH_DIR=$tech DEF=$work/turned.def STAGE=floorplan openroad -exit -no_init checks/floorplan_targets.tcl > $work/turned.log 2>&1; then
  echo "selftest: floorplan check passed a macro in orientation E"
  status=1
elif ! grep -q "^FAIL  macro orientations" $work/turned.log; then
  echo "selftest: floorplan check failed, but not on the orientation"
  status=1
else
  echo "selftest: floorplan check fails on a macro in orientation E"
fi

# a scan chain cut: the first scan input in the nets loses its connection (the port's own net in PINS
# would connect the port again, so the cut is made at a flop)
sed -e '0,/( [^ ]* SI )/s/( [^ ]* SI )//' $placed > $work/cut.def
if cmp -s $placed $work/cut.def; then
  echo "selftest: could not cut a scan chain in $placed"
  status=1
elif TECH_DIR=$tech DEF=$work/cut.def STAGE=place SYNC_LIST=$sync_list openroad -exit -no_init checks/floorplan_targets.tcl > $work/cut.log 2>&1; then
  echo "selftest: scan check passed a cut chain"
  status=1
elif ! grep -q "^FAIL  16 chains.*does not reach scan_out" $work/cut.log; then
  echo "selftest: scan check failed, but not on the cut chain"
  status=1
else
  echo "selftest: scan check fails on a cut chain"
fi

# a constraint that matches nothing
cp constraints/*.sdc $work/constraints/
cat tests/cases/unmatched.sdc >> $work/constraints/iru_func.sdc
if TECH_DIR=$tech DEF=$placed SDC=$work/constraints/iru_func.sdc STAGE=place PENDING=signoff/pending \
    openroad -exit -no_init checks/flow_gate.tcl > $work/unmatched.log 2>&1; then
  echo "selftest: flow gate passed a constraint that matches nothing"
  status=1
elif ! grep -q "^FAIL  every constraint matches" $work/unmatched.log; then
  echo "selftest: flow gate failed, but not on the unmatched constraint"
  status=1
else
  echo "selftest: flow gate fails on a constraint that matches nothing"
fi
exit $status
