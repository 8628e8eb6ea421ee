#!/bin/bash
# the release comparisons must pass on the start layout against itself and fail on each mutated copy
set -u
start_def=${START_DEF:?START_DEF names the DEF that the change starts from}
start_gds=${START_GDS:?START_GDS names the GDS that the change starts from}
work=${WORK:-build/tenino_dpd/checks/compare_cases}
mkdir -p "$work"
failures=0

expect() {
  local want=$1 name=$2 log=$3 status=$4
  local line
  line=$(grep -E "^(PASS|FAIL) (def-compare|gds-layers):" "$log" | tail -1)
  if [ "$want" = PASS ] && [ "$status" -eq 0 ] && [ "${line%% *}" = PASS ]; then
    echo "pass $name: $(echo "$line" | cut -c1-200)"
  elif [ "$want" = FAIL ] && [ "$status" -eq 1 ] && [ "${line%% *}" = FAIL ]; then
    echo "pass $name: $(echo "$line" | cut -c1-200)"
  else
    echo "FAIL $name: gave $status, $want expected: $(echo "$line" | cut -c1-200)"
    failures=$((failures + 1))
  fi
}

# def copies, each with one change
: > "$work/none.txt"
awk '/^NETS /{nets=1} nets && !done && $1 == "NEW" && $2 == "Metal3" && $3 == "(" && $6 == ")" {$4 += 480; done = 1; print "      " $0; next} {print}' \
  "$start_def" > "$work/route_moved.def"
moved_net=$(awk '/^NETS /{nets=1} nets && $1 == "-" {net = $2} nets && $1 == "NEW" && $2 == "Metal3" && $3 == "(" && $6 == ")" {print net; exit}' "$start_def")
echo "$moved_net" > "$work/route_moved.txt"
awk '/^COMPONENTS /{cells=1} /^END COMPONENTS/{cells=0}
  cells && !done && $3 ~ /^sg13g2_/ && $3 !~ /fill|decap|tap|antenna/ && / \+ PLACED \( / {
    for (i = 1; i < NF; i++) if ($i == "(") { $(i + 1) += 480; break }
    done = 1; print "    " $0; next }
  {print}' "$start_def" > "$work/cell_moved.def"

python3 checks/def_compare.py "$start_def" "$start_def" "$work/none.txt" > "$work/def_same.log" 2>&1
expect PASS "def against itself" "$work/def_same.log" $?
python3 checks/def_compare.py "$start_def" "$work/route_moved.def" "$work/route_moved.txt" > "$work/def_route_touched.log" 2>&1
expect PASS "def with $moved_net rerouted and listed" "$work/def_route_touched.log" $?
python3 checks/def_compare.py "$start_def" "$work/route_moved.def" "$work/none.txt" > "$work/def_route_moved.log" 2>&1
expect FAIL "def with $moved_net rerouted and not listed" "$work/def_route_moved.log" $?
python3 checks/def_compare.py "$start_def" "$work/cell_moved.def" "$work/none.txt" > "$work/def_cell_moved.log" 2>&1
expect FAIL "def with a cell moved one site" "$work/def_cell_moved.log" $?
rm -f "$work/route_moved.def" "$work/cell_moved.def"

# gds copies, made by the layout viewer
export QT_QPA_PLATFORM=offscreen
for kind in metal moved; do
  klayout -b -r tests/cases/compare/gds_variant.py -rd source="$start_gds" -rd kind=$kind -rd out="$work/$kind.gds" \
    > "$work/gds_$kind.make.log" 2>&1 || { echo "FAIL gds copy $kind: $(tail -1 "$work/gds_$kind.make.log")"; failures=$((failures + 1)); }
done
klayout -b -r checks/gds_layers.py -rd reference="$start_gds" -rd candidate="$start_gds" > "$work/gds_same.log" 2>&1
expect PASS "gds against itself" "$work/gds_same.log" $?
klayout -b -r checks/gds_layers.py -rd reference="$start_gds" -rd candidate="$work/metal.gds" > "$work/gds_metal.log" 2>&1
expect PASS "gds with a metal-only edit" "$work/gds_metal.log" $?
klayout -b -r checks/gds_layers.py -rd reference="$start_gds" -rd candidate="$work/moved.gds" > "$work/gds_moved.log" 2>&1
expect FAIL "gds with a cell moved one site" "$work/gds_moved.log" $?
rm -f "$work/metal.gds" "$work/moved.gds"

exit $((failures > 0))
