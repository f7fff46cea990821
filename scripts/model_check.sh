#!/usr/bin/env bash
# the top's timing models against flat timing of the routed hierarchy, by port group, mode and corner
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/own_checks/model_check}
views=${VIEWS:-build/views}
top_dir=${TOP_SIGNOFF:-build/signoff/tic_top}
quad_dir=${QUAD_SIGNOFF:-build/signoff/tic_quad}
modes=${CHECK_MODES:-func scan}
corners=${CHECK_CORNERS:-slow_1p08V_125C fast_1p32V_m40C}
selftest=0

while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=1 ;;
    *) echo "model_check: FAIL unknown argument $1"; exit 1 ;;
  esac
  shift
done

rm -rf "$out"
mkdir -p "$out"

# the views must be built from the database whose netlist and parasitics the flat run reads
for file in "$views/manifest.json" "$top_dir/report.json"; do
  [ -f "$file" ] || { echo "model_check: FAIL $file is missing"; exit 1; }
done
built=$(jq -r '.database_sha256 // ""' "$views/manifest.json")
judged=$(jq -r '[.inputs | to_entries[] | select(.key | endswith("tic_top/9_final.odb")) | .value] | .[0] // ""' "$top_dir/report.json")
if [ -z "$built" ] || [ "$built" != "$judged" ]; then
  echo "model_check: FAIL the views in $views were not built from the database of $top_dir"
  exit 1
fi

model_of() {
  if [ "$1" = func ]; then echo "$views/tic_top_$2.lib"; else echo "$views/tic_top_scan_$2.lib"; fi
}

# flat figures of one mode and corner, from the sign-off netlists and parasitics
flat() {
  local mode=$1 corner=$2 folder=$3
  mkdir -p "$folder"
  ROLE=flat MODE=$mode CORNER=$corner OUT=$folder TOP_DIR=$top_dir QUAD_DIR=$quad_dir \
    timeout 40m sta -no_splash -threads 3 -exit scripts/model_check.tcl > "$folder/flat.log" 2>&1
  local status=$?
  grep -E '^FAIL' "$folder/flat.log"
  if [ $status -ne 0 ] || [ ! -s "$folder/flat.txt" ]; then
    grep -q '^FAIL' "$folder/flat.log" || echo "FAIL $mode $corner: flat timing stopped with status $status"
    return 1
  fi
}

# the model's figures against the flat ones; its PASS and FAIL lines are printed
model() {
  local mode=$1 corner=$2 folder=$3 model=$4 damage=${5:-}
  ROLE=model MODE=$mode CORNER=$corner OUT=$folder MODEL=$model FLAT=$folder/flat.txt DAMAGE=$damage \
    timeout 20m sta -no_splash -threads 3 -exit scripts/model_check.tcl > "$folder/model.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|NOTE)' "$folder/model.log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL' "$folder/model.log"; then
    echo "FAIL $mode $corner: the model session stopped with status $status"
    grep -E '^Error' "$folder/model.log" | head -5
  fi
  if [ $status -eq 0 ] && ! grep -q '^model_check .*: PASS' "$folder/model.log"; then
    echo "FAIL $mode $corner: the model session ended without a verdict"
    status=1
  fi
  return $status
}

# The check must reject a model with one arc removed, one with an arc
# shifted, and a missing model, each in a group that passes on the clean one.
if [ $selftest -eq 1 ]; then
  mode=func
  corner=slow_1p08V_125C
  flat $mode $corner "$out/flat" || { echo "model_check: selftest FAIL, flat timing did not run"; exit 1; }
  cases=(
    "clean||"
    "removed|remove adc1_data[5] setup_falling|FAIL $mode $corner adc1_data: .*first: no model arc for adc1_data\[5\] "
    "shifted|shift dsp_data[7] rising_edge -0.3|FAIL $mode $corner dsp: .*first: dsp_data\[7\] .* differs by "
    "missing||FAIL $mode $corner: .*/missing.lib is missing"
  )
  failed=0
  for entry in "${cases[@]}"; do
    IFS='|' read -r name damage expected <<< "$entry"
    folder=$out/$name
    mkdir -p "$folder"
    cp "$out/flat/flat.txt" "$folder/flat.txt"
    model=$(model_of $mode $corner)
    [ $name = missing ] && model=$folder/missing.lib
    model $mode $corner "$folder" "$model" "$damage" > "$folder/lines.txt"
    status=$?
    if [ $name = clean ]; then
      for group in adc1_data dsp; do
        if ! grep -q "^PASS $mode $corner $group:" "$folder/lines.txt"; then
          echo "model_check: selftest FAIL, $group does not pass on the clean model, so a damaged one proves nothing"
          failed=1
        fi
      done
      continue
    fi
    if [ $status -eq 0 ]; then
      echo "model_check: selftest FAIL, the $name model passed"
      failed=1
    elif ! grep -Eq "^$expected" "$folder/lines.txt"; then
      echo "model_check: selftest FAIL, the $name model failed for another reason:"
      grep '^FAIL' "$folder/lines.txt" | head -3
      failed=1
    else
      echo "model_check: the $name model is rejected: $(grep -E "^$expected" "$folder/lines.txt" | head -1)"
    fi
  done
  if [ $failed -eq 0 ]; then
    echo "model_check: selftest PASS, a removed arc, a shifted arc and a missing model all fail"
  fi
  exit $failed
fi

sessions=0
failed=0
for mode in $modes; do
  for corner in $corners; do
    sessions=$((sessions + 1))
    folder=$out/${mode}_$corner
    if ! flat $mode $corner "$folder"; then
      failed=$((failed + 1))
      continue
    fi
    model $mode $corner "$folder" "$(model_of $mode $corner)" > "$folder/lines.txt"
    status=$?
    grep -v '^NOTE' "$folder/lines.txt"
    [ $status -eq 0 ] || failed=$((failed + 1))
  done
done

if [ $failed -eq 0 ]; then
  echo "model_check: PASS, $sessions sessions, models in $views against $top_dir and $quad_dir"
else
  echo "model_check: FAIL, $failed of $sessions sessions failed, models in $views against $top_dir and $quad_dir"
fi
[ $failed -eq 0 ]
