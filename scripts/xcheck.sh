#!/usr/bin/env bash
# four-state simulation in Icarus of the synthesized netlists: no control
# output of tic_top is unknown after reset
set -u
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
netlists="build/tic_top/1_synth.v build/tic_quad/1_synth.v"
for netlist in $netlists; do
  [ -f "$netlist" ] || { echo "xcheck: $netlist is missing (make top)"; exit 1; }
done

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s tic_xcheck_tb \
  $netlists tests/cases/tic_xcheck_tb.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; exit 1; }

vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1
tail -3 "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log"
