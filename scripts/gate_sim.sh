#!/usr/bin/env bash
# calibration tests of the testbench in Verilator on the top's gate-level netlists
set -u
cd "$(dirname "$0")/.."

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
top_synth=${1:-build/tic_top/1_synth.v}
top_final=${2:-build/tic_top/9_final.v}
quad_synth=${3:-build/tic_quad/1_synth.v}
quad_final=${4:-build/tic_quad/9_final.v}
out=${OUT:-build/own_checks/gate_sim}
seed=${SEED:-1}
# commit_window took 5,257 s on run F15's final netlists and ran past 90
# minutes beside other jobs in run R1
run_limit=${RUN_LIMIT:-150m}
if [ $selftest -eq 1 ]; then
  netlists=synth
  tests=${TESTS:-calibration}
else
  netlists=${NETLISTS:-synth final}
  tests=${TESTS:-calibration cal_guards cal_reject commit_window}
fi

fail() {
  echo "gate_sim: FAIL $*"
  exit 1
}

# tools and inputs
for tool in verilator jq timeout awk; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(jq -r '.bench.files | join(" ")' design.json) || fail "no testbench files in design.json"
bench="rtl/tic_pkg.sv $bench"
netlist_files=
for netlist in $netlists; do
  case $netlist in
    synth) netlist_files="$netlist_files $top_synth $quad_synth" ;;
    final) netlist_files="$netlist_files $top_final $quad_final" ;;
    *) fail "unknown netlist $netlist, synth or final expected" ;;
  esac
done
for file in $netlist_files $bench \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
period=$(jq -r '.clocks[] | select(.port == "clk_core") | .period_ns' design.json)
[ -n "$period" ] || fail "no clk_core period in design.json"

rm -rf "$out"
mkdir -p "$out"

# The kit's flop and latch models switch Q in the same step as the clock, and
# Verilator evaluates their primitives at once, so a register chain passes a
# bit through every stage in one edge. A run-time copy gives Q 100 ps.
sed 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
[ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$out/sg13g2_stdcell.v")" -gt 0 ] || fail "no Q output found in the cell models"

# Verilator drives the delayed pins of $setuphold but leaves those named only
# by $recrem undriven, which holds every reset flop in reset. A bound buffer
# drives each such pin from its own input.
printf 'module gate_sim_delayed (input from, output to);\n  assign to = from;\nendmodule\n' > "$out/delayed_pins.sv"
awk '
  /^module/ { cell = $2 }
  /\$setuphold/ { split($0, field, ","); for (i = 8; i <= 9; i++) { gsub(/[ \t);]/, "", field[i]); timed[cell, field[i]] = 1 } }
  /\$recrem/ { split($0, field, ","); for (i = 8; i <= 9; i++) { gsub(/[ \t);]/, "", field[i]); reset[cell, field[i]] = 1 } }
  END {
    for (key in reset) {
      split(key, pair, SUBSEP)
      if ((key in timed) || pair[2] !~ /^delayed_/) continue
      pin = substr(pair[2], 9)
      printf "bind %s gate_sim_delayed u_%s (.from(%s), .to(%s));\n", pair[1], pin, pin, pair[2]
    }
  }' "$cells/sg13g2_stdcell.v" | sort >> "$out/delayed_pins.sv"
grep -q '^bind sg13g2_dfrbpq_1 .*RESET_B' "$out/delayed_pins.sv" || fail "no \$recrem pin found in the cell models"

# The self-test ties the enable of the estimator's data clock gate low.
if [ $selftest -eq 1 ]; then
  sed '/sg13g2_slgcp_1 \\u_estimator\.u_gate_data\.u_cell /,/);/ s/\.GATE([^)]*)/.GATE(1'"'"'b0)/' \
    "$top_synth" > "$out/tic_top_tied.v"
  cmp -s "$top_synth" "$out/tic_top_tied.v" && fail "selftest: no data clock gate found in $top_synth"
  top_synth=$out/tic_top_tied.v
  echo "gate_sim: selftest, GATE of u_estimator.u_gate_data.u_cell tied low"
fi

# PROBE=1 adds two diagnostics that judge nothing: the reset path rebuilt
# from nine cells, built and run alone first, and a probe bound into the
# bench that prints the reset path's pins and states (scripts/gate_sim_probe.sv)
probe=${PROBE:-0}
probe_files=
if [ "$probe" = 1 ]; then
  for file in scripts/gate_sim_cells.sv scripts/gate_sim_probe.sv; do
    [ -f "$file" ] || fail "$file is missing"
  done
  timeout 10m verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module gate_sim_cells -Mdir "$out/cells" -o simulation scripts/gate_sim_cells.sv \
    "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$out/delayed_pins.sv" > "$out/cells_build.log" 2>&1 ||
    fail "the nine-cell diagnostic did not build (see $out/cells_build.log)"
  "$out/cells/simulation" > "$out/cells.log" 2>&1 || fail "the nine-cell diagnostic stopped (see $out/cells.log)"
  grep -q '^CELLS .*60 ns after release' "$out/cells.log" || fail "the nine-cell diagnostic printed no states"
  grep '^CELLS' "$out/cells.log"
  probe_files=scripts/gate_sim_probe.sv
fi

# builds
for netlist in $netlists; do
  case $netlist in
    synth) sources="$top_synth $quad_synth" ;;
    final) sources="$top_final $quad_final" ;;
    *) fail "unknown netlist $netlist, use synth or final" ;;
  esac
  start=$SECONDS
  timeout 60m verilator --binary --timing --threads 4 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tic_tb -Mdir "$out/$netlist" -o simulation \
    $bench $sources "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/delayed_pins.sv" $probe_files > "$out/${netlist}_build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$out/$netlist/simulation" ]; then
    grep -E '%Error' "$out/${netlist}_build.log" | head -20
    [ $status -eq 124 ] && fail "$netlist: the build timed out"
    fail "$netlist: the build failed with status $status (see $out/${netlist}_build.log)"
  fi
  echo "gate_sim: $netlist built from $sources in $((SECONDS - start)) s"
done

# one run from the project root, where the testbench finds its vectors; its
# verdict line goes to a file of its own
run_one() {
  local netlist=$1 test=$2
  local log=$out/${netlist}_$test.log
  local start=$SECONDS
  timeout $run_limit "$out/$netlist/simulation" +test=$test +seed=$seed +period_ns=$period > "$log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  {
    if [ $status -eq 124 ]; then
      echo "gate_sim: FAIL $netlist $test, timed out after $run_limit"
    elif [ $status -ne 0 ]; then
      echo "gate_sim: FAIL $netlist $test, the simulation stopped with status $status ($took s)"
    elif [ -z "$verdict" ]; then
      echo "gate_sim: FAIL $netlist $test, no BENCH PASS or BENCH FAIL line ($took s)"
    elif [ "$verdict" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
      echo "gate_sim: PASS $netlist $test ($took s)"
    else
      echo "gate_sim: FAIL $netlist $test, $(grep -m1 -E '^BENCH FAIL' "$log" || echo "$verdict") ($took s)"
    fi
  } > "$out/${netlist}_$test.verdict"
  if [ "${verdict%% *}" = BENCH ] && [ "$verdict" != "BENCH PASS" ]; then
    echo "$netlist $test" > "$out/${netlist}_$test.bench_failure"
  fi
}

# JOBS runs side by side, each on four threads
jobs_max=${JOBS:-1}
for netlist in $netlists; do
  for test in $tests; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
      wait -n
    done
    run_one $netlist $test &
  done
done
wait

passed=0
runs=0
rm -f "$out/bench_failures.txt"
for netlist in $netlists; do
  for test in $tests; do
    runs=$((runs + 1))
    if [ ! -s "$out/${netlist}_$test.verdict" ]; then
      echo "gate_sim: FAIL $netlist $test, the run left no verdict"
      continue
    fi
    cat "$out/${netlist}_$test.verdict"
    grep -q '^gate_sim: PASS' "$out/${netlist}_$test.verdict" && passed=$((passed + 1))
    [ -f "$out/${netlist}_$test.bench_failure" ] && cat "$out/${netlist}_$test.bench_failure" >> "$out/bench_failures.txt"
  done
done

# The self-test passes only on a testbench failure, never on a crash or timeout.
if [ $selftest -eq 1 ]; then
  failures=$(cat "$out/bench_failures.txt" 2> /dev/null | wc -l)
  if [ "$failures" -eq "$runs" ]; then
    echo "gate_sim: selftest PASS, $tests fails with the data clock gate tied low"
    exit 0
  fi
  echo "gate_sim: selftest FAIL, $((runs - failures)) of $runs runs did not report a testbench failure"
  exit 1
fi

if [ $passed -eq $runs ]; then
  echo "gate_sim: PASS $passed of $runs runs, seed $seed"
  exit 0
fi
echo "gate_sim: FAIL $passed of $runs runs pass, seed $seed"
exit 1
