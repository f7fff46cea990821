#!/usr/bin/env bash
# continuous integration: function, early constraints, the partition through global placement,
# and the own checks that read the placed databases or the synthesized netlists
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$out/$name.log"
  fi
}

# signoff prints its verdict last; PARTIAL is the best verdict of --only and --early
verdict() {
  local log=$1
  shift
  "$@" >"$log" 2>&1
  local status=$?
  tail -n 25 "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

step lock signoff lock
step model python3 model/test_model.py
step function_tic_quad verdict "$out/function_tic_quad.txt" signoff run signoff/tic_quad.toml --only lock,design,bench,coverage,mutants --out "$out/function_tic_quad"
step function_tic_top verdict "$out/function_tic_top.txt" signoff run signoff/tic_top.toml --only lock,design,bench,coverage,mutants --out "$out/function_tic_top"
step flow_tic_quad make ci-flow
step early_tic_quad verdict "$out/early_tic_quad.txt" signoff run signoff/tic_quad.toml --early build/tic_quad/4_global_place.odb --out "$out/early_tic_quad"
step flow_tic_top make top-place
step early_tic_top verdict "$out/early_tic_top.txt" signoff run signoff/tic_top.toml --early build/tic_top/4_global_place.odb --out "$out/early_tic_top"
step floorplan_tic_quad make check-floorplan-quad
step floorplan_tic_top make check-floorplan LEVEL=tic_top QUAD_VIEW_DIR=build/tic_quad
step floorplan_check_fails_on_bad_input make check-floorplan-selftest
step scan_shift make scan-shift
step scan_shift_fails_on_broken_chain make scan-shift-selftest
step flat_timing_fails_on_bad_input make flat-timing-selftest
step xcheck make xcheck
step xcheck_fails_without_reset make xcheck-selftest
step gate_sim_synth env NETLISTS=synth SEEDS=1 make gate-sim
step gate_sim_fails_with_gate_shut make gate-sim-selftest

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
