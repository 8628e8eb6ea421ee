#!/bin/bash
# each clock stage check must fail on every bad layout listed for it, and pass on every good one
set -u
cases=${CASES:-tests/cases/gated_layout}
logs=${LOGS:-build/gated/checks/cases}
mkdir -p "$logs"
failures=0

line=0
while read -r script layout settings; do
  line=$((line + 1))
  log=$logs/${script}_${layout%.def}_$line.log
  env LAYOUT=$cases/$layout $settings $PNR checks/$script.tcl > "$log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $script:" "$log"; then
    echo "pass $layout: $(grep "^FAIL $script:" "$log" | cut -c1-160)"
  else
    echo "FAIL $layout: checks/$script.tcl gave $status without failing $script"
    failures=$((failures + 1))
  fi
done < $cases/cases.txt

line=0
while read -r script layout settings; do
  line=$((line + 1))
  log=$logs/good_${script}_${layout%.def}_$line.log
  env LAYOUT=$cases/$layout $settings $PNR checks/$script.tcl > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $script:" "$log" && ! grep -q '^FAIL' "$log"; then
    echo "pass $layout: $(grep "^PASS $script:" "$log" | cut -c1-160)"
  else
    echo "FAIL $layout: checks/$script.tcl gave $status without passing $script"
    grep -E '^(FAIL|Error)' "$log" | cut -c1-300
    failures=$((failures + 1))
  fi
done < $cases/good.txt

exit $((failures > 0))
