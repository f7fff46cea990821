#!/usr/bin/env bash
# the testbench's runs in Verilator on the top's gate-level netlists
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
[ $selftest -eq 1 ] && out=${OUT:-build/own_checks/gate_sim_selftest}
# liberty: cell models written by Yosys from the kit's Liberty, behavioural
# flops and latches, and the clock gate's model below (the default);
# kit: the kit's Verilog models with their primitives (slow, and the reset
# is missed in the full netlist: runs/own_checks.rst)
models=${MODELS:-liberty}
case $models in
  liberty)
    seeds=${SEEDS:-${SEED:-1 2 3}}
    run_limit=${RUN_LIMIT:-30m}
    ;;
  kit)
    seeds=${SEEDS:-${SEED:-1}}
    # commit_window took 5,257 s on run F15's final netlists and ran past 90
    # minutes beside other jobs in run R1
    run_limit=${RUN_LIMIT:-150m}
    ;;
  *)
    echo "gate_sim: FAIL unknown MODELS=$models, liberty or kit expected"
    exit 1
    ;;
esac
if [ $selftest -eq 1 ]; then
  netlists=synth
  tests=${TESTS:-calibration}
else
  netlists=${NETLISTS:-synth final}
  tests=${TESTS:-all}
fi

fail() {
  echo "gate_sim: FAIL $*"
  exit 1
}

# tools and inputs
for tool in verilator yosys jq timeout awk; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(jq -r '.bench.files | join(" ")' design.json) || fail "no testbench files in design.json"
bench="rtl/tic_pkg.sv $bench"
if [ "$tests" = all ]; then
  tests=$(jq -r '.bench.plusargs[] | select(startswith("+test=")) | ltrimstr("+test=")' design.json | tr '\n' ' ')
  [ "$(echo $tests | wc -w)" -eq 12 ] || fail "design.json names $(echo $tests | wc -w) testbench runs, twelve expected"
fi
netlist_files=
for netlist in $netlists; do
  case $netlist in
    synth) netlist_files="$netlist_files $top_synth $quad_synth" ;;
    final) netlist_files="$netlist_files $top_final $quad_final" ;;
    *) fail "unknown netlist $netlist, synth or final expected" ;;
  esac
done
memory_models="$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $netlist_files $bench $memory_models; do
  [ -f "$file" ] || fail "$file is missing"
done
case $models in
  liberty) model_inputs=$liberty ;;
  kit) model_inputs="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v" ;;
esac
for file in $model_inputs; do
  [ -f "$file" ] || fail "$file is missing"
done
period=$(jq -r '.clocks[] | select(.port == "clk_core") | .period_ns' design.json)
[ -n "$period" ] || fail "no clk_core period in design.json"

rm -rf "$out"
mkdir -p "$out"

if [ $models = liberty ]; then
  # Yosys writes a model of every cell whose Liberty gives a function, flops
  # and latches as processes, so that a register takes its D at the clock's
  # edge and its reset at the reset's. The clock gates have no function in
  # Liberty (their latch is a statetable): their model is written here, a
  # latch open while CLK is low, whose output gates CLK.
  yosys -q -l "$out/cell_models.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cell_models.v" > /dev/null 2>&1 ||
    fail "Yosys wrote no cell models (see $out/cell_models.log)"
  cat >> "$out/cell_models.v" << 'MODEL'
// written by scripts/gate_sim.sh: the integrated clock gates, whose Liberty
// describes the latch by a statetable
module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = GATE;
  assign GCLK = CLK & enable_latched;
endmodule
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
  # every cell that a netlist names needs a model
  used=$(grep -ho '^ *sg13g2_[a-z0-9_]*' $netlist_files | tr -d ' ' | sort -u)
  [ -n "$used" ] || fail "no kit cell found in $netlist_files"
  for cell in $used; do
    grep -q "^module $cell *(" "$out/cell_models.v" || fail "no model of $cell"
  done
  echo "gate_sim: models of $(grep -c '^module' "$out/cell_models.v") cells from $(basename "$liberty"), $(echo $used | wc -w) of them used"
  model_files="$out/cell_models.v"
  build_options="--threads 1 --x-initial unique --x-assign unique"
  probe_files=
else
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
  model_files="$out/sg13g2_stdcell.v $cells/sg13g2_udp.v $out/delayed_pins.sv"
  build_options="--threads 4 -Wno-SPECIFYIGN"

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
      $model_files > "$out/cells_build.log" 2>&1 ||
      fail "the nine-cell diagnostic did not build (see $out/cells_build.log)"
    "$out/cells/simulation" > "$out/cells.log" 2>&1 || fail "the nine-cell diagnostic stopped (see $out/cells.log)"
    grep -q '^CELLS .*60 ns after release' "$out/cells.log" || fail "the nine-cell diagnostic printed no states"
    grep '^CELLS' "$out/cells.log"
    probe_files=scripts/gate_sim_probe.sv
  fi
fi

# The self-test ties the enable of the estimator's data clock gate low.
if [ $selftest -eq 1 ]; then
  sed '/sg13g2_slgcp_1 \\u_estimator\.u_gate_data\.u_cell /,/);/ s/\.GATE([^)]*)/.GATE(1'"'"'b0)/' \
    "$top_synth" > "$out/tic_top_tied.v"
  cmp -s "$top_synth" "$out/tic_top_tied.v" && fail "selftest: no data clock gate found in $top_synth"
  top_synth=$out/tic_top_tied.v
  echo "gate_sim: selftest, GATE of u_estimator.u_gate_data.u_cell tied low"
fi

# builds, side by side
build_one() {
  local netlist=$1 sources=$2
  local start=$SECONDS
  timeout 60m verilator --binary --timing $build_options -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tic_tb -Mdir "$out/$netlist" -o simulation \
    $bench $sources $model_files $memory_models $probe_files > "$out/${netlist}_build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -x "$out/$netlist/simulation" ]; then
    grep -E '%Error' "$out/${netlist}_build.log" | head -20
    [ $status -eq 124 ] && echo "gate_sim: FAIL $netlist: the build timed out" > "$out/${netlist}_build.verdict" ||
      echo "gate_sim: FAIL $netlist: the build failed with status $status (see $out/${netlist}_build.log)" > "$out/${netlist}_build.verdict"
    return
  fi
  echo "gate_sim: $netlist built from $sources in $((SECONDS - start)) s" > "$out/${netlist}_build.verdict"
}
for netlist in $netlists; do
  case $netlist in
    synth) build_one synth "$top_synth $quad_synth" & ;;
    final) build_one final "$top_final $quad_final" & ;;
  esac
done
wait
for netlist in $netlists; do
  [ -s "$out/${netlist}_build.verdict" ] || fail "$netlist: the build left no verdict"
  cat "$out/${netlist}_build.verdict"
  grep -q '^gate_sim: FAIL' "$out/${netlist}_build.verdict" && exit 1
done

# One run from the project root, where the testbench finds its vectors; its
# verdict line goes to a file of its own. With the Liberty models every
# register, memory word and uninitialised bench variable starts from
# Verilator's random values for the seed, so nothing passes from an
# all-zero start.
run_one() {
  local netlist=$1 test=$2 seed=$3
  local name=${netlist}_${test}_seed$seed
  local log=$out/$name.log
  local start=$SECONDS
  local random=
  [ $models = liberty ] && random="+verilator+rand+reset+2 +verilator+seed+$seed"
  timeout $run_limit "$out/$netlist/simulation" +test=$test +seed=$seed +period_ns=$period $random > "$log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  {
    if [ $status -eq 124 ]; then
      echo "gate_sim: FAIL $netlist $test seed $seed, timed out after $run_limit"
    elif [ $status -ne 0 ]; then
      echo "gate_sim: FAIL $netlist $test seed $seed, the simulation stopped with status $status ($took s)"
    elif [ -z "$verdict" ]; then
      echo "gate_sim: FAIL $netlist $test seed $seed, no BENCH PASS or BENCH FAIL line ($took s)"
    elif [ "$verdict" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
      echo "gate_sim: PASS $netlist $test seed $seed ($took s)"
    else
      echo "gate_sim: FAIL $netlist $test seed $seed, $(grep -m1 -E '^BENCH FAIL' "$log" || echo "$verdict") ($took s)"
    fi
  } > "$out/$name.verdict"
  if [ "${verdict%% *}" = BENCH ] && [ "$verdict" != "BENCH PASS" ]; then
    echo "$netlist $test seed $seed" > "$out/$name.bench_failure"
  fi
}

# JOBS runs side by side
jobs_max=${JOBS:-4}
for netlist in $netlists; do
  for test in $tests; do
    for seed in $seeds; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
        wait -n
      done
      run_one $netlist $test $seed &
    done
  done
done
wait

passed=0
runs=0
rm -f "$out/bench_failures.txt"
for netlist in $netlists; do
  for test in $tests; do
    for seed in $seeds; do
      name=${netlist}_${test}_seed$seed
      runs=$((runs + 1))
      if [ ! -s "$out/$name.verdict" ]; then
        echo "gate_sim: FAIL $netlist $test seed $seed, the run left no verdict"
        continue
      fi
      cat "$out/$name.verdict"
      grep -q '^gate_sim: PASS' "$out/$name.verdict" && passed=$((passed + 1))
      [ -f "$out/$name.bench_failure" ] && cat "$out/$name.bench_failure" >> "$out/bench_failures.txt"
    done
  done
done

# The self-test passes only on a testbench failure, never on a crash or timeout.
if [ $selftest -eq 1 ]; then
  failures=$(cat "$out/bench_failures.txt" 2> /dev/null | wc -l)
  if [ "$failures" -eq "$runs" ]; then
    echo "gate_sim: selftest PASS, $tests fails with the data clock gate tied low ($models models)"
    exit 0
  fi
  echo "gate_sim: selftest FAIL, $((runs - failures)) of $runs runs did not report a testbench failure"
  exit 1
fi

# A run that signoff/pending lists as a miss (bench.TEST.seedN, with the
# Liberty models) is OPEN when its testbench reports a failure, and fails the
# check when it passes, so that a row stands only while its miss does. A
# crash, a timeout or a run with no verdict is never open.
pending=${PENDING:-signoff/pending}
listed() {
  [ $models = liberty ] && [ -f "$pending" ] && grep -q "^bench\.$1\.seed$2[[:space:]]" "$pending"
}
open=0
unlisted=0
for netlist in $netlists; do
  for test in $tests; do
    for seed in $seeds; do
      name=${netlist}_${test}_seed$seed
      listed "$test" "$seed" || continue
      if grep -q '^gate_sim: PASS' "$out/$name.verdict" 2> /dev/null; then
        echo "gate_sim: FAIL $netlist $test seed $seed passes, but $pending lists bench.$test.seed$seed as a miss"
        unlisted=$((unlisted + 1))
      elif grep -q "^gate_sim: FAIL $netlist $test seed $seed, BENCH FAIL" "$out/$name.verdict" 2> /dev/null; then
        echo "gate_sim: OPEN $netlist $test seed $seed, $(grep -m1 -E '^BENCH FAIL' "$out/$name.log") (listed in $pending as bench.$test.seed$seed)"
        open=$((open + 1))
      fi
    done
  done
done
if [ $passed -eq $runs ] && [ $unlisted -eq 0 ]; then
  echo "gate_sim: PASS $passed of $runs runs ($models models, seeds $seeds)"
  exit 0
fi
if [ $((passed + open)) -eq $runs ] && [ $unlisted -eq 0 ]; then
  echo "gate_sim: OPEN $passed of $runs runs pass, $open fail only as listed in $pending ($models models, seeds $seeds)"
  exit 0
fi
echo "gate_sim: FAIL $passed of $runs runs pass ($models models, seeds $seeds)"
exit 1
