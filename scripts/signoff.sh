#!/usr/bin/env bash
# every level from the committed files to GDS, then sign-off and the own checks
set -u
cd "$(dirname "$0")/.."

out=build/signoff_summary
rm -rf "$out"
mkdir -p "$out"
begin=$SECONDS

# Each step leaves its outcome in a file of its own, so that steps run in
# the background are counted like the others.
step() {
  local name=$1
  shift
  echo "=== $name ($(date -u +%H:%M:%S))"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "ok ($((SECONDS - start)) s)" > "$out/$name.result"
  else
    echo "FAIL ($((SECONDS - start)) s), see $out/$name.log" > "$out/$name.result"
    tail -n 30 "$out/$name.log"
  fi
}

# a whole sign-off run, recorded in runs/signoff.csv, whose last line is the
# verdict: SIGNOFF PASS, or SIGNOFF OPEN where all that failed stands in
# signoff/pending (the summary then shows the step as open)
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" --record --out "build/signoff/$level" || true
  tail -n 1 "$out/signoff_$level.log" | grep -qE '^SIGNOFF (PASS|OPEN)'
}

# The top's stages up to the fix stage read the partition's committed views,
# so they run beside the partition's flow, which is most of an hour. The
# partition's sign-off and the simulations of the synthesized netlists follow
# the partition's flow, still beside the top's, which is most of the wall
# time.
step synth_tic_quad make synth LEVEL=tic_quad
step synth_tic_top make synth LEVEL=tic_top
(
  step flow_tic_quad make quad
  NETLISTS=synth JOBS=4 OUT=build/own_checks/gate_sim_synth step gate_sim_synth bash scripts/gate_sim.sh &
  step signoff_tic_quad signoff_level tic_quad
  wait
) &
quad=$!
step route_tic_top make eco_fix LEVEL=tic_top
wait $quad
step flow_tic_top make final LEVEL=tic_top
# the testbench's twelve runs from three random starts, four side by side
NETLISTS=final JOBS=4 OUT=build/own_checks/gate_sim_final step gate_sim_final bash scripts/gate_sim.sh &
final_sims=$!

# The views are written from sign-off's own extraction, and the whole
# sign-off run then holds the committed views equal to them. The top's lvs
# reads the partition's sign-off report. The views' sessions, one for each
# mode and corner, run three at a time.
step parasitics_tic_top signoff run signoff/tic_top.toml --only parasitics --out build/signoff/tic_top_parasitics
VIEWS_SIGNOFF=build/signoff/tic_top_parasitics step views_extracted make -j3 views
step signoff_tic_top signoff_level tic_top &
top_signoff=$!
step antenna_strict make antenna-strict &
antenna=$!
step floorplan_tic_quad make check-floorplan-quad
step floorplan_tic_top make check-floorplan LEVEL=tic_top
step xcheck make xcheck
step scan_shift make scan-shift

# the hand-off set and its manifest name the whole sign-off run, whose
# parasitics the flat timing and the model check read too
wait $top_signoff
step views make -j3 views
step flat_timing make flat-timing &
flat=$!
step model_check make model-check
wait $flat $final_sims $antenna

steps="synth_tic_quad flow_tic_quad signoff_tic_quad synth_tic_top gate_sim_synth route_tic_top flow_tic_top parasitics_tic_top
  views_extracted signoff_tic_top gate_sim_final antenna_strict floorplan_tic_quad floorplan_tic_top xcheck scan_shift
  views flat_timing model_check"
# A step that ended well but printed an OPEN line (a miss that signoff/pending
# lists, with its figures) is open, and its OPEN lines follow it. Only steps
# that are ok or open leave make signoff with status 0.
open_lines='^(SIGNOFF OPEN|OPEN |[a-z_]+: OPEN )'
echo
for name in $steps; do
  if [ -f "$out/$name.result" ]; then
    outcome=$(cat "$out/$name.result")
  else
    outcome="FAIL, no result"
  fi
  case $name in
    signoff_*) outcome="$outcome: $(tail -n 1 "$out/$name.log")" ;;
  esac
  if [ "${outcome%% *}" = ok ] && grep -qE "$open_lines" "$out/$name.log"; then
    outcome="open${outcome#ok}"
  fi
  printf '%-20s %s\n' "$name" "$outcome"
  if [ "${outcome%% *}" = open ]; then
    grep -E "$open_lines" "$out/$name.log" | grep -v '^SIGNOFF' | sed 's/^/    /'
  fi
done | tee "$out/summary.txt"
status=0
grep -E '^\S+ ' "$out/summary.txt" | grep -qvE '^\S+\s+(ok|open) ' && status=1
opened=$(grep -cE '^\S+\s+open ' "$out/summary.txt")
[ "$opened" -gt 0 ] && echo "$opened steps open on misses listed in signoff/pending" | tee -a "$out/summary.txt"
echo "wall time $((SECONDS - begin)) s" | tee -a "$out/summary.txt"
exit $status
