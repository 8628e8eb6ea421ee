#!/bin/bash
set -u
cases=tests/cases/floorplan
logs=${LOGS:-build/tenino_dpd/checks/cases}
mkdir -p "$logs"
failures=0

# good layout
for script in floorplan scan; do
  log=$logs/good_$script.log
  LAYOUT=$cases/good.def FLOW_SCRIPTS=$cases/settings.tcl $PNR checks/$script.tcl > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q '^FAIL' "$log"; then
    echo "FAIL good.def: checks/$script.tcl gave $status"
    grep -E '^(FAIL|Error)' "$log"
    failures=$((failures + 1))
  else
    echo "pass good.def: checks/$script.tcl"
  fi
done

# bad layouts, each failing its own section
while read -r script section layout settings; do
  log=$logs/${section}_${layout%.def}_${settings%.tcl}.log
  ONLY=$section LAYOUT=$cases/$layout FLOW_SCRIPTS=$cases/$settings $PNR checks/$script.tcl > "$log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $section:" "$log"; then
    echo "pass $layout with $settings: $(grep "^FAIL $section:" "$log")"
  else
    echo "FAIL $layout with $settings: checks/$script.tcl gave $status without failing $section"
    failures=$((failures + 1))
  fi
done < $cases/cases.txt

exit $((failures > 0))
