#!/bin/bash
# mutant 34 against the clean fit engine, one solver at a time: prove.sh RTL_DIR OUT_DIR
# every run must end as expected, the two broken forms with a counterexample, or the script fails
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd)
out=$2
rm -rf "$out" && mkdir -p "$out" && out=$(cd "$out" && pwd)

python3 "$here/make_shadow.py" "$rtl/dpd_fit_engine.sv" "$out/dpd_fit_engine_shadow.sv" || exit 1

# the packed mac is dpd_mac with each partial product replaced by its two operands side by side
python3 - "$here/dpd_mac_packed.sv" <<'PY' || exit 1
import sys
s = open(sys.argv[1]).read()
assert "assign low_product = {1'b0, op_a, op_b[11:0]};" in s and "assign high_product = {op_a, op_b[23:12]};" in s
PY

sources="$rtl/tenino_dpd_pkg.sv $here/boxes.sv $rtl/dpd_clock_gate.sv $rtl/dpd_sram_64x64.sv $rtl/dpd_mac.sv
  $rtl/dpd_divider.sv $rtl/dpd_mbist_compare.sv $out/dpd_fit_engine_shadow.sv $here/engine_lemma.sv"
failures=0

# one run: name, expected result, mode, engine, depth, model defines (empty for the mac lemma)
run() {
  local name=$1 expect=$2 mode=$3 solver=$4 depth=$5 defines=$6
  local dir=$out/$name
  mkdir -p "$dir"
  if [ "$name" = mac_lemma ] || [ "$name" = mac_lemma_broken ]; then
    cp "$here/dpd_mac_packed.sv" "$dir/"
    if [ "$name" = mac_lemma_broken ]; then
      sed 's/      assume (x_first || x_before);/      \/\/ chains may break/' "$here/mac_lemma.sv" > "$dir/mac_lemma.sv"
      cmp -s "$here/mac_lemma.sv" "$dir/mac_lemma.sv" && { echo "FAIL $name: the assumption to drop was not found"; failures=$((failures + 1)); return; }
    else
      cp "$here/mac_lemma.sv" "$dir/"
    fi
    printf '[options]\nmode %s\ndepth %s\n\n[engines]\n%s\n\n[script]\nread_slang dpd_mac_packed.sv mac_lemma.sv\nprep -top mac_lemma\nasync2sync\n\n[files]\ndpd_mac_packed.sv\nmac_lemma.sv\n' \
      "$mode" "$depth" "$solver" > "$dir/$name.sby"
  else
    (cd "$dir" && "$here/model.sh" "$dir/model" engine_lemma "$defines" $sources > /dev/null) || {
      echo "FAIL $name: no model"; failures=$((failures + 1)); return; }
    printf '[options]\nmode %s\ndepth %s\n\n[engines]\n%s\n\n[script]\nread_rtlil model.il\nprep -top engine_lemma\nasync2sync\n\n[files]\nmodel.il\n' \
      "$mode" "$depth" "$solver" > "$dir/$name.sby"
  fi
  local start=$SECONDS
  (cd "$dir" && timeout 1800 sby -f $name.sby > $name.log 2>&1)
  local got=$(grep -o 'DONE ([A-Z]*' "$dir/$name.log" | tail -1 | cut -c7-)
  local verdict=pass
  if [ "$got" != "$expect" ]; then
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%s %-18s %-6s expected %-4s %4d s\n' $verdict $name "${got:-none}" $expect $((SECONDS - start)) | tee -a "$out/summary.txt"
}

run mac_lemma        PASS prove "smtbmc yices" 3  ""
run chain            PASS prove "abc pdr"      20 "-DCHAIN"
run stale            PASS prove "abc pdr"      20 "-DSTALE"
run extra            PASS prove "smtbmc yices" 8  "-DEXTRA -DHELPERS"
run data             PASS prove "smtbmc yices" 6  "-DDATA"
run mac_lemma_broken FAIL bmc   "smtbmc yices" 8  ""
run extra_broken     FAIL bmc   "smtbmc yices" 70 "-DNEGATIVE"

if [ $failures -gt 0 ]; then
  echo "FAIL t3-survivor-proof: $failures of 7 runs did not end as expected"
  exit 1
fi
echo "PASS t3-survivor-proof: the five lemmas of mutant 34 proved, both broken forms refuted"
