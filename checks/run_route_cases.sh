#!/bin/bash
# each routed-design check must fail on every bad layout listed for it
set -u
cases=tests/cases/routed
logs=${LOGS:-build/tenino_dpd/checks/routed_cases}
mkdir -p "$logs"
failures=0

while read -r script layout settings; do
  log=$logs/${script}_${layout%.def}.log
  env LAYOUT=$cases/$layout $settings $PNR checks/$script.tcl > "$log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $script:" "$log"; then
    echo "pass $layout: $(grep "^FAIL $script:" "$log" | cut -c1-160)"
  else
    echo "FAIL $layout: checks/$script.tcl gave $status without failing $script"
    failures=$((failures + 1))
  fi
done < $cases/cases.txt

exit $((failures > 0))
