# Skew-correction datapath for a 16-way time-interleaved ADC

`tic_top` corrects the sixteen sub-ADCs of a 12-bit, 2.2 GS/s time-interleaved
converter in IHP SG13G2. Four forwarded-clock quads are captured double data
rate, buffered into the 137.5 MHz core clock, trimmed for offset and gain, and
corrected for sampling-time skew by a two-branch Farrow corrector with a
7-tap derivative FIR. Sixteen corrected 13-bit samples leave per core cycle,
in sample order. An estimator captures a calibration tone into eight SRAMs
and computes every sub-ADC's offset, gain and skew. Each quad is handled by
the hardened partition `tic_quad`, placed four times.

![routed top level, run F15 (final database)](runs/tic_top_f15_final.png)

**Release 1.0 is commit 9c8fa2b (tag `v1.0`), with open items.** It rests
on run R1, one `make signoff` from a clean checkout of that commit with an
empty build folder (runs/release.rst): the partition gives SIGNOFF PASS
(runs/signoff_tic_quad_r1.txt) and the top SIGNOFF OPEN with 29 checks
passed and gate-level simulation open (runs/signoff_tic_top_r1.txt). Both
levels came out byte for byte equal to run F15's databases, so the figures
below that name run F15 hold for release 1.0. In run R1 the gate-level
stand-in passed the four calibration tests on the synthesized netlists and
three on the final ones, where `commit_window` timed out at the 90 minute
limit (it passed in 5,257 s in run F15), so that run counts as failed.
After the release the stand-in moved to cell models written from the kit's
Liberty; on run R1's netlists it then ran all twelve tests from three
random starts on both netlists, and 70 of 72 runs passed (Open, below).

The partition `tic_quad` is **signed off**: run F5 gives SIGNOFF PASS with
every check passed, repeated in run F8 on its rebuilt stream and again
after a rebuild by make from an empty build folder
(runs/signoff_tic_quad_f10.txt, recorded in runs/signoff.csv), and once
more on the RTL of run F14 (recorded). The top `tic_top` gives
**SIGNOFF OPEN** in run F15 (runs/signoff_tic_top_f15.txt, recorded in
runs/signoff.csv): 30 checks pass, among them routing, lvs, drc,
slack in both modes, electrical and `rebuilt` on the committed views, and
the only open check is gate-level simulation, a `tool:` row of `signoff/pending` for which the project's own gate-level run stands in. So the top is not signed off in the command's sense. The RTL is frozen at commit dbd96e3, with the later
changes listed in the plan (RTL freeze).

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| samples per core cycle | 16 | 16 | testbench, `test=workload` |
| latency, each quad's own pin edge to output word | 24 cycles, all lanes of a slot in one word | 15.95 to 21.16 cycles, the most after a realignment, with all sixteen sub-ADCs of a slot in one word | testbench, every quad in all twelve runs at seeds 1 to 6 (runs/design_fixes.rst) |
| every lane aligned, four forwarded clocks at different phases and duty cycles | required | passes | testbench, `test=phases` |
| line and branch coverage, all runs | 90% | 100% and 100% at both levels | sign-off coverage, runs/coverage.rst |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both levels | sign-off mutants, runs/coverage.rst |
| partition utilization at the start of placement | 58% | 57.8% | floorplan check, run F1 |
| top utilization at the start of placement | 52% | 55.9% inside the outline frozen at the RTL freeze (the check allows 4 points over the target there) | floorplan check, run F14 |
| channels between partitions | at most 25 um | 20.16 um, no cells | floorplan check, run F1 |
| partition setup and hold, routed, slow and fast corners, both modes | no violation | setup +0.106 ns, hold +0.075 ns | sign-off slack, run F5 (flow of commit 9475969) |
| partition, every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off, run F5 |
| partition static IR drop | 1.5% | 0.083% (1.0 mV), worst rail | sign-off ir, run F5 |
| top static IR drop | 1.5% | 0.21% (2.5 mV), worst rail | sign-off ir, run F15 |
| power at the workload, typical corner | none | partition 49.1 mW (run F5), top with partitions 232.0 mW (run F15) | sign-off power |
| top routed | no overflow, no violation | global overflow 0; 0 router violations after the fix stage; sign-off routing, antenna, drc and lvs pass | run F15, runs/closure.rst |
| top setup and hold, func | no violation | setup 0.000 ns, hold +0.043 ns; recovery and removal pass at every corner | sign-off slack, run F15 |
| top timing in scan | no violation | setup +0.742 ns, hold +0.043 ns, removal passes at every corner; port register skew within the command's window | sign-off slack and clocks, run F15 |
| top, every sign-off check | SIGNOFF PASS | SIGNOFF OPEN, 30 checks pass, gate-level simulation open as a `tool:` row | sign-off, run F15 |
| per-lane arrival spread at the capture flops, both corners | 350 ps | all 16 lanes within, at most 0.293 ns at slow and 0.112 ns at fast | flat timing, run F15 |
| `fwd_clk` insertion, `clk_core` insertion in a partition and from the pin | 2.7, 2.7, 4.6 ns | 1.109, 1.310, 3.879 ns at slow | flat timing, run F15 |
| `clk_core` skew in a partition and across the block | 0.5, 0.8 ns | 0.162 ns; 0.789 ns at slow and 0.436 ns at fast | flat timing, run F15 |
| partition cells (36,000 in the locked limits) | at most the limit | 26,918 without buffers, 30,834 with | synthesis, run F1 |
| top's own cells (26,000 in the locked limits) | at most the limit | 14,216 without buffers, 14,649 with | synthesis, run F14 |

## Status

Closed: the interface specification and plan, the design review table,
the reference model and its vectors, the RTL of both levels, the testbench
(12 runs, passing at both levels, 100% line and branch coverage, every
drawn mutant caught), constraints by level and mode, the flow to GDS with
its ECO and fix stages, the partition's sign-off (runs F5 and F8, and on
the RTL of run F14, runs/closure.rst), and the hand-off views of both
levels. The abstracts and timing models are committed under views/ and
held equal to the built ones by each level's sign-off.

The top of run F15 (runs/closure.rst, run F15 of the top) is run F14's
database, built by make from the committed scripts up to its scan ECO,
taken through the fix stage again under make with one more rule, and then
through the final stage. Run F14's fix stage itself had run once outside
make on the same inputs (runs/closure.rst, run F14). The top was signed off
as a whole run on run F15's final database (runs/signoff_tic_top_f15.txt),
and flat timing of that run passes every target at both corners. Figures
in the table above that name runs F1 to F8 were not measured again in runs
F14 and F15. Run F14 changed the DFT accumulator of the estimator (plan,
RTL freeze, later changes), so the partition was signed off again on its
RTL.

Open:
- The top's gate-level simulation is an open `tool:` row: the sign-off
  command's gate-level build never opens the estimator's two clock gates,
  so four calibration tests hang (tried again with signoff 1.6d on both
  netlists of runs F14, F15 and R1, and twice again on run R1's netlists
  after the release, the same four tests on both). The command's own gate-level
  build passes the other eight tests on both netlists. The project's own
  gate-level run stands in for it: scripts/gate_sim.sh, with cell models
  written from the kit's Liberty and the clock gates kept as instances,
  runs all twelve tests on both netlists from three random starts each. On
  run R1's netlists 70 of 72 runs pass, among them the four calibration
  tests and `resets` at every seed (runs/own_checks.rst, Liberty models on
  run R1's netlists). `make signoff` has not run with these models yet.
- Two weaknesses of the testbench, found from the stand-in's random starts
  and seen on the RTL too; the bench is unchanged and neither is a wrong
  output word. `registers` at `+seed=3` makes its commits take effect at
  only 31 of the 32 slot offsets of a frame within its 96 random pairs, and
  fails on both netlists and on the RTL; these are the two stand-in runs
  that fail. `resets` judges the register port up to 40 ns before it
  asserts the resets, so from some random start states (the RTL at
  Verilator seeds 2 and 7 of eight tried) it reports `reg_ack fell while
  reg_req was high` before the reset has acted.
- With the kit's own Verilog cell models (`MODELS=kit`, as in every
  stand-in run up to run R1) Verilator misses the reset in the full
  netlist: a probe (`PROBE=1`) shows the first stage of the core reset
  synchronizer with its reset pin low and the kit's flop primitive told to
  clear, holding 1 over several clock edges, while the same cells alone
  clear within 1 ns. So those runs start from Verilator's all-zero state
  and `resets` fails (run F15's final and run R1's synthesized netlists); the cause inside Verilator
  is not found. This stays as a listed miss, `make gate-sim-kit-resets`
  (runs/own_checks.rst, cause of the `resets` failure).
- Antennas at the partitions' and memories' edges. The kit's antenna deck
  made stricter (`make antenna-strict`: a driver or diode counts only from
  the layer on which it joins the gate), which the sign-off command does
  not run, fails on run R1's top: 13 gate inputs at cumulative metal ratios
  of 200.9 to 268.5 against 200, ten of them hold and input buffers behind
  partition pins or top gates driven from a partition, two inside a
  memory. Sign-off's antenna check passes. The cause is the partition's
  abstract, which gives an output pin its driver's diffusion on the pin's
  layer although the driver may join it only above, and leaves out the
  metal behind an input pin, so the top's repair never saw these nets. A
  trial stage of 14 diodes on the routed top (run A1) cleared ten, left two, made
  one new, and moved `clk_core` skew across the block to 0.802 ns at slow,
  so it was not taken into the flow (runs/own_checks.rst, stricter antenna
  check; runs/antenna_strict_r1.txt). The check now tolerates a cumulative
  metal ratio up to 220, as the sign-off command's closing notes for this
  kit allow; read that way run R1's top still fails on 8 gate inputs
  (220.7 to 268.5). Trial run F16 placed the diodes that those notes
  advise, one at each partition input and each top gate that a partition
  drives, plus the memories' address and control pins, before global
  routing (`make EDGE_DIODES=1`, flow/edge_diodes.tcl). On its
  detailed-route database the check finds 8 gate inputs over 200, of which
  2 over 220: a top clock net that the flow's own check also reports and
  leaves to the ECO stages, and a gate in quad 3 behind the wrap link,
  whose diode the router joined only on Metal5
  (runs/antenna_strict_f16_route.txt). So the diodes alone are not the
  fix; the partition's real antenna values in its abstract are. Run F16
  was stopped in its first ECO stage, `EDGE_DIODES` stays 0, and the
  committed views and records stay run F15's.
- `clk_core` skew across the block passes at 0.789 ns at slow against
  0.8 ns, with 11 ps to spare. The registers and partition flops alone
  spread 0.670 ns there, over the plan's budget of 0.6 ns.

Resolved in run R1: the release. `make signoff` ran once from a clean
checkout of commit 9c8fa2b with an empty build folder, in 20,399 s (5.7 hours)
(runs/release.rst).
Resolved in run F15: `clk_core` skew across the block at slow (1.004 ns in
run F14), by taking a clock delay cell whose net the global router had
sent round a detour out of its chain in the fix stage. The model check
passes all four sessions on run F15's views as well (largest difference
0.095 ns), and flat timing passes in `scan` at both corners.
Resolved in run F14: setup on the DFT accumulator's carry (runs F12 and
F13), by three 12-bit parts in place of two 18-bit halves; the slew at four
memory data pins, by the write latches standing over their pins; the 384
hold buffers of run F12's latches, by a lead of their own (51 buffers);
setup on the divider and the slew of two memory address pins, by useful
skew and memory pin buffers in the fix stage; and the `scan` group of the
model check at the partitions' chain inputs, by writing the top's `scan`
models through the partitions' netlists and parasitics (the model check passes all four sessions on run F14, largest difference 0.095 ns).
Resolved in run F8: the five Metal5 shorts of pair 3's address bus
(routing, lvs), setup of -0.033 ns, and the slew and capacitance misses at
the memory pins and one register output, by the fix stage after the ECO
(plan, ECO flow). Resolved in run F7: the ECO's detours round the quads,
the own tree's nets opened by the ECO, hold, scan removal, the clock pin
slew in the memory column and the scan ECO's stop in detailed routing.

## Tools

The project needs the installed sign-off command `signoff` (the only judge of
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD
and its OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3, GNU make, jq, and the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME` (read
for its settings only). ImageMagick's `convert` scales the pictures in runs/.

## Use

The test command is `make ci`. `.ci/run` installs what it can and calls it.

| command | does |
|---|---|
| `make ci` | sign-off lock, design, testbench, coverage and mutants at both levels; both levels through placement with the early sign-off; the floorplan check, the scan shift simulation, the four-state reset check and the gate-level stand-in's twelve runs on the synthesized netlists at seed 1, each with its bad-input self-test, and the flat timing script's self-test |
| `make signoff` | rebuilds `tic_quad` and `tic_top` to GDS side by side (the top's stages up to the fix stage against the partition's committed views, its final stage after the partition's), runs `signoff run --record` on each level, the gate-level stand-in on both netlists, the other own checks, the hand-off views (first from sign-off's extraction, then from the whole run) and the model check, side by side where they can, and writes build/signoff_summary/summary.txt with the wall time |
| `make quad`, `make top` | the flow to GDS (build/LEVEL/9_final.gds, .odb, .def, .v, .spef and the picture); for the partition also its LEF and one Liberty view per corner. The top is placed and routed against the partition's views under views/, which the partition's sign-off holds equal to the rebuilt ones |
| `make top-place` | both levels through placement, with the partition's views from its placement |
| `make scan-shift`, `make flat-timing`, `make gate-sim` | the own checks on the built levels: a pattern through every scan chain, flat timing across the hierarchy with lane spread, clock insertion and skew, and the testbench's twelve runs on the top's synthesized and routed netlists from three random starts (the stand-in for sign-off's gate-level simulation; `MODELS=kit` takes the kit's Verilog models, and `PROBE=1` then adds the diagnostics of their reset path, which judge nothing) |
| `make antenna-strict` | the kit's antenna deck made stricter at partition and memory edges, on the top's merged layout, tolerating cumulative metal ratios up to 220 (an own check; fails on run R1's top, see Open) |
| `make cases` | regenerates tests/cases from the reference model |
| `make xcheck` | four-state Icarus simulation of the synthesized levels: every control output known after reset |
| `make pictures` | scales the routed pictures into runs/ |
| `make eco LEVEL=...`, `make eco_fix LEVEL=tic_top` | the routed-database ECO, once for each mode, and the top's fix stage after it (plan, ECO flow) |
| `make views`, `make model-check` | the hand-off views, and the top's timing models against flat timing (with `make model-check-selftest`) |
| `python3 model/test_model.py` | the model's own tests |

`build/` holds every result and can be a link to a cache folder; every stage
reruns when the content of its inputs changes.

## Hand-off views

`make views` builds the hand-off set into build/views/ from the signed-off
databases and sign-off's parasitics, with a manifest of every file, its size
and checksum, the commit and the sign-off runs (doc/integration.rst). The
abstracts and timing models of both levels are committed under views/, and
each level's sign-off holds them equal to the built ones (`rebuilt`).

| view | file |
|---|---|
| GDS | build/views/tic_top.gds (partitions and memories merged) |
| netlist | build/views/tic_top.v, build/views/tic_quad.v |
| parasitics | build/views/tic_top_CORNER.spef, build/views/tic_quad_CORNER.spef |
| top abstract | build/views/tic_top.lef (committed as views/tic_top.lef, run F14) |
| top timing | build/views/tic_top_CORNER.lib (`func`), build/views/tic_top_scan_CORNER.lib (`scan`), committed under views/ (run F14) |
| partition abstract and timing | views/tic_quad.lef, views/tic_quad_CORNER.lib (committed) |
| constraints | constraints/LEVEL.MODE.sdc for `func` and `scan` |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | interface specification, plan, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and vector generator |
| tests/cases/ | generated test vectors |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level |
| signoff/ | sign-off configurations, locked limits, pending items |
| scripts/ | CI and sign-off drivers, the floorplan, scan shift, flat timing and four-state checks |
| runs/ | run table, run records, pictures |
