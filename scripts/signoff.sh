#!/usr/bin/env bash
# every level from the committed files to GDS, then sign-off and the own checks
set -u
cd "$(dirname "$0")/.."

out=build/signoff_summary
rm -rf "$out"
mkdir -p "$out"
results=()
status=0

record() {
  local name=$1 outcome=$2
  results+=("$(printf '%-28s %s' "$name" "$outcome")")
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    record "$name" "ok ($((SECONDS - start)) s)"
  else
    record "$name" "FAIL ($((SECONDS - start)) s), see $out/$name.log"
    tail -n 30 "$out/$name.log"
    status=1
  fi
}

# a whole run, whose last line is the verdict
run_signoff() {
  local level=$1
  echo "=== signoff $level"
  signoff run "signoff/$level.toml" --out "build/signoff/$level" >"$out/signoff_$level.log" 2>&1
  local verdict
  verdict=$(tail -n 1 "$out/signoff_$level.log")
  record "signoff $level" "$verdict"
  case $verdict in
    "SIGNOFF PASS"*) ;;
    *) status=1 ;;
  esac
}

step flow_tic_quad make quad
run_signoff tic_quad
step flow_tic_top make top
run_signoff tic_top
step floorplan_tic_quad make check-floorplan-quad CHECK_STAGE=9_final
step floorplan_tic_top make check-floorplan LEVEL=tic_top CHECK_STAGE=9_final
step xcheck make xcheck
step scan_shift make scan-shift
step flat_timing make flat-timing
step gate_sim make gate-sim
step views make views
step model_check make model-check

echo
printf '%s\n' "${results[@]}" | tee "$out/summary.txt"
exit $status
