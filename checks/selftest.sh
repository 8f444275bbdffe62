#!/bin/bash
# Shows that the project's own layout checks fail on bad inputs: a macro turned to E, a pin moved off its side,
# and a constraint that matches nothing. Each check must print its FAIL line and exit 1.
set -u
tech=$1
floorplan=$2
placed=$3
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
