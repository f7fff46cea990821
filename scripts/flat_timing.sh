#!/usr/bin/env bash
# flat timing of the top with every partition's netlist and parasitics, one sta session per mode and corner
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/own_checks/flat_timing}
top_dir=${TOP_SIGNOFF:-build/signoff/tic_top}
quad_dir=${QUAD_SIGNOFF:-build/signoff/tic_quad}
modes=${MODES:-func scan}
corners=${CORNERS:-slow_1p08V_125C fast_1p32V_m40C}
placed=
no_parasitics=0
selftest=0

# limits and constraints are the script's own, changed only by the selftest below
unset LIMITS CONSTRAINTS

while [ $# -gt 0 ]; do
  case $1 in
    --placed) placed=${2:?--placed needs a stage, for example 5_place}; shift ;;
    --no-parasitics) no_parasitics=1 ;;
    --selftest) selftest=1 ;;
    *) echo "flat_timing: FAIL unknown argument $1"; exit 1 ;;
  esac
  shift
done

rm -rf "$out"
mkdir -p "$out"

# sign-off's own timing of the routed top, whose port delay reference the sessions take
signoff_timing=$top_dir/timing

# netlists of placed databases, for trials before routing
if [ -n "$placed" ]; then
  for level in tic_quad tic_top; do
    database=build/$level/$placed.odb
    [ -f "$database" ] || { echo "flat_timing: FAIL $database is missing"; exit 1; }
    mkdir -p "$out/placed/$level/layout"
    lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
    {
      echo "read_lef $lef/sg13g2_tech.lef"
      echo "read_lef $lef/sg13g2_stdcell.lef"
      if [ $level = tic_top ]; then
        echo "read_lef $lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
        echo "read_lef build/tic_quad/tic_quad.lef"
      fi
      echo "read_db $database"
      echo "write_verilog $out/placed/$level/layout/final.v"
    } > "$out/placed/$level/write.tcl"
    openroad -no_splash -exit -threads 4 "$out/placed/$level/write.tcl" > "$out/placed/$level/write.log" 2>&1 \
      || { tail -5 "$out/placed/$level/write.log"; echo "flat_timing: FAIL writing the $level netlist"; exit 1; }
  done
  top_dir=$out/placed/tic_top
  quad_dir=$out/placed/tic_quad
  signoff_timing=
  echo "flat_timing: netlists written from build/*/$placed.odb"
fi

# one session; its PASS, FAIL and NOTE lines are printed
session() {
  local folder=$1 mode=$2 corner=$3 skip=${4:-$no_parasitics}
  mkdir -p "$folder"
  MODE=$mode CORNER=$corner TOP_DIR=$top_dir QUAD_DIR=$quad_dir OUT=$folder NO_PARASITICS=$skip \
    SIGNOFF_TIMING=$signoff_timing \
    timeout 30m sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$folder/sta.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|NOTE|flat_timing)' "$folder/sta.log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL' "$folder/sta.log"; then
    echo "FAIL $mode $corner: sta stopped with status $status"
    grep -E '^Error' "$folder/sta.log" | head -5
  fi
  if [ $status -eq 0 ] && ! grep -q '^flat_timing .*: PASS' "$folder/sta.log"; then
    echo "FAIL $mode $corner: sta ended without a verdict"
    status=1
  fi
  return $status
}

# The check must follow its limit, stop without parasitics, fail on a scan
# flop that is not held in shift and stop on port delays unlike sign-off's.
if [ $selftest -eq 1 ]; then
  selftest_failed=0
  lenient=$(LIMITS="spread 1000" session "$out/selftest_lenient" func slow_1p08V_125C | grep -c '^PASS .* spread quad')
  if [ "$lenient" -ne 16 ]; then
    echo "flat_timing: selftest FAIL, $lenient of 16 lanes pass a spread limit of 1000 ns"
    selftest_failed=1
  fi
  LIMITS="spread 0.001 window_late -10 window_early 10" session "$out/selftest_strict" func slow_1p08V_125C > "$out/selftest_strict.txt"
  strict=$?
  grep 'spread quad 0 lane 0' "$out/selftest_strict.txt"
  if [ $strict -eq 0 ] || [ "$(grep -c '^FAIL .* spread quad' "$out/selftest_strict.txt")" -ne 16 ]; then
    echo "flat_timing: selftest FAIL, a spread limit of 0.001 ns did not fail all 16 lanes"
    selftest_failed=1
  fi
  if [ "$(grep -c '^FAIL .* clock minus data quad' "$out/selftest_strict.txt")" -ne 32 ]; then
    echo "flat_timing: selftest FAIL, a capture window of 10 ns either side did not fail all 16 lanes at both ends"
    selftest_failed=1
  fi
  mkdir -p "$out/no_spef/tic_top/layout" "$out/no_spef/tic_quad/layout"
  ln -s "$(realpath "$top_dir/layout/final.v")" "$out/no_spef/tic_top/layout/final.v"
  ln -s "$(realpath "$quad_dir/layout/final.v")" "$out/no_spef/tic_quad/layout/final.v"
  top_dir=$out/no_spef/tic_top quad_dir=$out/no_spef/tic_quad \
    session "$out/selftest_no_spef" func slow_1p08V_125C 0 > "$out/selftest_no_spef.txt"
  missing=$?
  cat "$out/selftest_no_spef.txt"
  if [ $missing -eq 0 ] || ! grep -q 'spef is missing' "$out/selftest_no_spef.txt"; then
    echo "flat_timing: selftest FAIL, a missing SPEF did not stop the run"
    selftest_failed=1
  fi

  mkdir -p "$out/free_scan_en"
  cp constraints/tic_top.scan.sdc constraints/tic_quad.scan.sdc "$out/free_scan_en/"
  sed -i '/^set_case_analysis 1 \[get_ports scan_en\]$/d' "$out/free_scan_en/tic_top.scan.sdc"
  if grep -q 'get_ports scan_en' "$out/free_scan_en/tic_top.scan.sdc"; then
    echo "flat_timing: selftest FAIL, the case on scan_en was not removed"
    selftest_failed=1
  fi
  # a record of the flat session's own referenced delays, as sign-off would leave it
  session "$out/selftest_reference" scan slow_1p08V_125C > "$out/selftest_reference.txt"
  reference=$out/record/scan/slow_1p08V_125C
  mkdir -p "$reference"
  if ! grep -q -- '-reference_pin' "$out/selftest_reference/flat_reference.sdc" 2>/dev/null; then
    echo "flat_timing: selftest FAIL, the scan session wrote no referenced port delays"
    selftest_failed=1
  fi
  cp "$out/selftest_reference/flat_reference.sdc" "$reference/effective.sdc" 2>/dev/null

  CONSTRAINTS=$out/free_scan_en signoff_timing=$out/record \
    session "$out/selftest_free_scan_en" scan slow_1p08V_125C > "$out/selftest_free_scan_en.txt"
  free=$?
  grep -E 'scan flops|port delays' "$out/selftest_free_scan_en.txt"
  if [ $free -eq 0 ] || ! grep -q '^FAIL .* scan flops with SCE not held at 1: [1-9]' "$out/selftest_free_scan_en.txt"; then
    echo "flat_timing: selftest FAIL, a scan session without the case on scan_en did not fail on its scan flops"
    selftest_failed=1
  fi
  if ! grep -q '^NOTE .* port delays count from sign-off' "$out/selftest_free_scan_en.txt"; then
    echo "flat_timing: selftest FAIL, the port delays did not take the reference from $out/record"
    selftest_failed=1
  fi

  mkdir -p "$out/changed_record/scan/slow_1p08V_125C"
  sed '0,/^set_input_delay [0-9.]* \(.*-max -add_delay -reference_pin\)/s//set_input_delay 15.000000 \1/' \
    "$reference/effective.sdc" > "$out/changed_record/scan/slow_1p08V_125C/effective.sdc" 2>/dev/null
  if ! grep -q '^set_input_delay 15.000000 .*-max -add_delay -reference_pin' "$out/changed_record/scan/slow_1p08V_125C/effective.sdc"; then
    echo "flat_timing: selftest FAIL, no referenced input delay in $reference/effective.sdc to change"
    selftest_failed=1
  else
    signoff_timing=$out/changed_record session "$out/selftest_changed_record" scan slow_1p08V_125C > "$out/selftest_changed_record.txt"
    changed=$?
    grep 'port delays' "$out/selftest_changed_record.txt"
    if [ $changed -eq 0 ] || ! grep -q '^FAIL .* referenced port delays differ' "$out/selftest_changed_record.txt"; then
      echo "flat_timing: selftest FAIL, a record with a changed port delay did not stop the run"
      selftest_failed=1
    fi
  fi

  if [ $selftest_failed -eq 0 ]; then
    echo "flat_timing: selftest PASS, the spread and the capture window follow their limits, a missing SPEF fails,"\
      "a scan flop not held in shift fails and a port delay unlike sign-off's stops the run"
  fi
  exit $selftest_failed
fi

sessions=0
failed=0
for mode in $modes; do
  for corner in $corners; do
    sessions=$((sessions + 1))
    session "$out/${mode}_$corner" "$mode" "$corner" || failed=$((failed + 1))
  done
done

where="$top_dir and $quad_dir"
if [ $no_parasitics -eq 1 ]; then
  echo "flat_timing: INCOMPLETE, parasitics skipped, $failed of $sessions sessions failed on $where"
  exit 1
fi
if [ $failed -eq 0 ]; then
  echo "flat_timing: PASS, $sessions sessions on $where"
else
  echo "flat_timing: FAIL, $failed of $sessions sessions failed on $where"
fi
[ $failed -eq 0 ]
