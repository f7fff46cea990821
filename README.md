# Skew-correction datapath for a 16-way time-interleaved ADC

`tic_top` corrects the sixteen sub-ADCs of a 12-bit, 2.2 GS/s time-interleaved
converter in IHP SG13G2. Four forwarded-clock quads are captured double data
rate, buffered into the 137.5 MHz core clock, trimmed for offset and gain, and
corrected for sampling-time skew by a two-branch Farrow corrector with a
7-tap derivative FIR. Sixteen corrected 13-bit samples leave per core cycle,
in sample order. An estimator captures a calibration tone into eight SRAMs
and computes every sub-ADC's offset, gain and skew. Each quad is handled by
the hardened partition `tic_quad`, placed four times.

![routed top level of run F17, on the former RTL, the last top laid out](runs/tic_top_f17_final.png)

**The partition is signed off on the present RTL; the top is not yet laid
out on it.**

- `tic_quad` gives SIGNOFF PASS with 29 checks (run F18,
  runs/signoff_tic_quad_f18.txt). The committed partition views
  (views/tic_quad*) are run F18's.
- `tic_top` has no final database on the present RTL, and so no sign-off,
  flat timing, model check, gate-level run of its routed netlist or views.
  runs/signoff.csv holds the partition's figures only. Run F18 of the top,
  built by make from a clean build folder, ends global routing with no
  overflow and detailed routing with 31 router violations, which its ECO
  stages route again. Its functional ECO ends at setup -0.659 ns and hold
  +0.052 ns, its scan ECO at +0.157 ns and +0.052 ns in `scan`. Its fix
  stage stops with an error in its second round (`a pin of net6782 lies in
  a gcell over a macro`, where the stage writes new guides for a net at a
  router violation), so the top's steps of `make signoff` fail there and
  no final stage runs.
- The committed top views (views/tic_top*) are run F17's, on the former RTL
  and partition. The top's sign-off holds them equal to the views that
  `make signoff` rebuilds (`rebuilt`), so that check fails until a finished
  top on the present RTL replaces them.
- Run F17 (commit 077ff2e), on the former RTL, is the last top laid out:
  SIGNOFF OPEN with 30 checks passed and only the gate-level `tool:` row
  open (runs/signoff_tic_top_f17.txt). The project's flat timing failed it
  at slow in `func` setup (-0.316 ns, clock-gate enables behind the core
  reset) and in `scan` recovery (-3.680 ns, `fall_toggle`).

In the present RTL each partition registers `core_rst_n` on entry and
takes it from a top register of its own, and takes `eb_release` from a
copy of its own, so no reset or enable net spans the die to many endpoints
in one cycle. `fall_toggle` takes no reset in test mode. The partition's
Liberty views, which the top's sign-off reads in both modes, are merged
from both modes at the worse value of each check, carry the 5% derates in
their check values, and are timed at 0.5 ns of input slew, which each data
input's `max_transition` holds the top to (runs/design_fixes.rst, run F18).

**Release 1.0 is commit 9c8fa2b (tag `v1.0`), with open items.** It rests on
run R1, one `make signoff` from a clean checkout of that commit with an
empty build folder (runs/release.rst), whose databases came out byte for
byte equal to run F15's. Its RTL and partition views have the two faults
behind run F17's flat-timing misses.

The items that are not met stand in signoff/pending with their figures:
the gate-level `tool:` row, the top's starting utilization, the stricter
antenna check, the gate-level run with the kit's cell models, and the
testbench run `registers` at seed 3. The top's layout on the present RTL is
listed with them (Open, below).

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| samples per core cycle | 16 | 16 | testbench, `test=workload` |
| latency, each quad's own pin edge to output word | 24 cycles, all lanes of a slot in one word | 15.95 to 21.16 cycles, the most after a realignment, with all sixteen sub-ADCs of a slot in one word | testbench, every quad in all twelve runs at seeds 1 to 6 (runs/design_fixes.rst) |
| every lane aligned, four forwarded clocks at different phases and duty cycles | required | passes | testbench, `test=phases` |
| line and branch coverage, all runs | 90% | 100% and 100% at both levels | sign-off coverage, run F18 (partition) and the top's function check on the same RTL |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both levels | sign-off mutants, run F18 (partition) and the top's function check on the same RTL |
| partition utilization at the start of placement | 58% | 58.1% | floorplan check, run F17 |
| top utilization at the start of placement | 52% | 55.9%, **missed** (listed in signoff/pending; the outline is the one frozen at the RTL freeze) | floorplan check, run F17 |
| channels between partitions | at most 25 um | 20.16 um, no cells | floorplan check, run F17 |
| partition setup and hold, routed, slow and fast corners, both modes | no violation | setup +0.096 ns, hold +0.088 ns | sign-off slack, run F18 |
| partition, every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off, run F18 |
| partition static IR drop | 1.5% | 0.117% (1.4 mV), worst rail | sign-off ir, run F17 |
| top static IR drop | 1.5% | 0.195% (2.3 mV), worst rail | sign-off ir, run F17 |
| power at the workload, typical corner | none | partition 49.8 mW (run F18), top with partitions 234.65 mW (run F17) | sign-off power |
| top routed | no overflow, no violation | sign-off routing, antenna, drc and lvs pass; the router's own report after the fix stage still lists 5 shorts at places where the nets' wires no longer run | sign-off, run F17; runs/design_fixes.rst |
| top setup and hold, both modes | no violation | setup +0.010 ns, hold +0.017 ns over both modes and three corners; recovery and removal pass | sign-off slack, run F17 |
| top setup and hold across the hierarchy | no violation | **not measured** on the present RTL (the top of run F18 has no final database); run F17, on the former reset RTL, missed at slow: `func` setup -0.316 ns (12 clock-gate enables in two partitions), `scan` recovery -3.680 ns (`fall_toggle` in each partition) | flat timing, run F17 (Open, below) |
| top, every sign-off check | SIGNOFF PASS | SIGNOFF OPEN, 30 checks pass, gate-level simulation open as a `tool:` row | sign-off, run F17 |
| per-lane arrival spread at the capture flops, both corners | 350 ps | all 16 lanes within, at most 0.295 ns at slow and 0.116 ns at fast | flat timing, run F17 |
| `fwd_clk` insertion, `clk_core` insertion in a partition and from the pin | 2.7, 2.7, 4.6 ns | 1.015, 1.359, 4.101 ns at slow | flat timing, run F17 |
| `clk_core` skew in a partition and across the block | 0.5, 0.8 ns | 0.233 ns; 0.684 ns at slow and 0.393 ns at fast | flat timing, run F17 |
| partition cells (36,000 in the locked limits) | at most the limit | 26,931 without buffers, 30,910 with | synthesis, run F18 |
| top's own cells (26,000 in the locked limits) | at most the limit | 14,248 without buffers, 14,689 with | synthesis, run F18 |

## Status

Closed: the interface specification and plan, the design review table,
the reference model and its vectors, the RTL of both levels, the testbench
(12 runs, passing at both levels but for `registers` at seed 3, 100% line
and branch coverage, every drawn mutant caught), constraints by level and
mode, the partition's flow to GDS and its sign-off on the present RTL (run
F18, SIGNOFF PASS) and its views.

Not done: the top's layout, sign-off, flat timing, model check, gate-level
run of its routed netlist, stricter antenna check and views on the present
RTL, and the release of the present RTL. The top's fix stage stops with an
error on the present RTL (Open, below), so no final stage runs. The run records are
in runs/design_fixes.rst and the run table in runs/runs.rst.

`make signoff` from a clean checkout of the present RTL has not been run
to its end here. Its steps, as far as they were run one by one from an
empty build folder: both syntheses and the partition's flow end, the
partition's sign-off gives SIGNOFF PASS with the figures of
runs/signoff.csv, and the gate-level stand-in on the synthesized netlists
is open only on `registers` at seed 3. The top's fix stage stops
with an error, and every step that reads the top's final
database (its sign-off, views, flat timing, model check, gate-level run of
the routed netlist and stricter antenna check) fails while there is none.

Open, not a sign-off row:
- The top of run F18, built by make from an empty build folder on the
  partition's views, ends global routing with no overflow (setup
  -0.048 ns, hold -0.245 ns) and detailed routing with 31 router
  violations, all Metal5 shorts in one patch, and one net over the
  antenna ratio (10,858 s). Its functional ECO (8,700 s, two
  rounds) takes setup from -1.141 ns (the estimator's `slot` and
  `memory_address` registers) to -0.659 ns and hold from -0.075 to
  +0.052 ns, with 35 router violations; its scan ECO (1,068 s) ends with 5.
  The fix stage's first round ends at -0.651 ns
  (`u_estimator.u_dft.real_product[23]`), and its second round stops with
  the error above, so no final database exists. Flat timing has not been run on a
  top with the present RTL, so its `func` setup and `scan` recovery across
  the hierarchy, which run F17 missed at slow (-0.316 ns at the clock-gate
  enables behind `core_rst_n`, -3.680 ns at `fall_toggle`), are not
  measured. The rows of the table above that name run F17 for the top are
  that run's, on the former RTL.

Open, each standing in signoff/pending:
- The top's gate-level simulation is an open `tool:` row: the sign-off
  command's gate-level build never opens the estimator's two clock gates,
  so four calibration tests hang (signoff 1.6d, every run from F4 to R1,
  run F17, and twice on run F18's synthesized top netlist).
  The command's own gate-level build passes the other eight tests. The
  project's own gate-level run stands in for it: scripts/gate_sim.sh, with
  cell models written from the kit's Liberty and the clock gates kept as
  instances, runs all twelve tests on both netlists from three random
  starts each. On run R1's netlists 70 of 72 runs pass, among them the four
  calibration tests and `resets` at every seed (runs/own_checks.rst,
  Liberty models on run R1's netlists); on run F17's final netlist 35 of 36
  pass, all but `registers` at seed 3.
- The top's starting utilization is 55.9% against 52% (run F17; the
  floorplan check's band is 2 points either side of the target). The
  outline is the one frozen at the RTL freeze, whose area the locked limits
  cap, and the estimator's read pipeline added cells inside it after the
  freeze.
- The testbench run `registers` at `+seed=3` makes its commits take effect
  at only 31 of the 32 slot offsets of a frame within its 96 random pairs,
  and fails on the RTL and on both netlists. It is a weakness of the test's
  random draw, not a wrong output word. A second weakness is listed with
  it: `resets` judges the register port up to 40 ns before it asserts the
  resets, so from some random start states of the gate-level stand-in (the
  RTL at Verilator seeds 2 and 7 of eight tried) it reports `reg_ack fell
  while reg_req was high` before the reset has acted.
- With the kit's own Verilog cell models (`make gate-sim-kit-resets`)
  Verilator misses the reset in the full netlist: a probe (`PROBE=1`) shows
  the first stage of the core reset synchronizer with its reset pin low and
  the kit's flop primitive told to clear, holding 1 over several clock
  edges, while the same cells alone clear within 1 ns. Those runs start
  from Verilator's all-zero state and `resets` fails (run F15's final and
  run R1's synthesized netlists); the cause inside Verilator is not found
  (runs/own_checks.rst).
- The kit's antenna deck made stricter (`make antenna-strict`: a driver or
  diode counts only from the layer on which it joins the gate, tolerating
  cumulative metal ratios up to 220 as the sign-off command's closing notes
  for this kit allow), which the sign-off command does not run, fails on
  run F17's top on 7 gate inputs at 226.7 to 313.6 (17 over 200), inside
  two partitions near their north-edge pins (runs/antenna_strict_f17.txt),
  as it failed run R1's top on 8 gate inputs at 220.7 to 268.5 behind
  partition pins, top gates driven from a partition and memory pins.
  Sign-off's antenna check passes. The cause is the partition's abstract,
  which gives an output pin its driver's diffusion on the pin's layer
  although the driver may join it only above, and leaves out the metal
  behind an input pin, so the top's repair never sees these nets. Diodes at
  the partitions' and memories' edges before global routing (`make
  EDGE_DIODES=1`, trial run F16) left 8 over 200 and 2 over 220, so they
  are off by default (runs/own_checks.rst).

Not a pending row but close to its limit: `clk_core` skew across the block
passes at 0.684 ns at slow against 0.8 ns in run F17 (0.789 ns in run F15
on the former RTL).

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
| `make signoff` | rebuilds `tic_quad` and `tic_top` to GDS side by side (the top's stages up to the fix stage against the partition's committed views, its final stage after the partition's), runs `signoff run --record` on each level, the gate-level stand-in on both netlists, the other own checks, the hand-off views (first from sign-off's extraction, then from the whole run) and the model check, side by side where they can, and writes build/signoff_summary/summary.txt with the wall time. Each step is ok, open or FAIL: open where the step fails only on misses that signoff/pending lists (SIGNOFF OPEN, or the own checks' OPEN lines, which the summary repeats with their figures). It exits with status 0 only when no step fails |
| `make quad`, `make top` | the flow to GDS (build/LEVEL/9_final.gds, .odb, .def, .v, .spef and the picture); for the partition also its LEF and one Liberty view per corner. The top is placed and routed against the partition's views under views/, which the partition's sign-off holds equal to the rebuilt ones |
| `make top-place` | both levels through placement, with the partition's views from its placement |
| `make scan-shift`, `make flat-timing`, `make gate-sim` | the own checks on the built levels: a pattern through every scan chain, flat timing across the hierarchy with lane spread, clock insertion and skew, and the testbench's twelve runs on the top's synthesized and routed netlists from three random starts (the stand-in for sign-off's gate-level simulation; `MODELS=kit` takes the kit's Verilog models, and `PROBE=1` then adds the diagnostics of their reset path, which judge nothing). A run that signoff/pending lists as `bench.TEST.seedN` is OPEN where the testbench fails it, and fails the check where it passes; a crash or timeout always fails |
| `make antenna-strict` | the kit's antenna deck made stricter at partition and memory edges, on the top's merged layout, tolerating cumulative metal ratios up to 220 (an own check; runs R1 and F17 fail it, see Open). With the row `antenna_strict.tic_top` in signoff/pending its failure is printed as OPEN with its figures, and a pass fails the check until the row goes |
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
| top abstract | build/views/tic_top.lef (committed as views/tic_top.lef, run F17, on the former RTL) |
| top timing | build/views/tic_top_CORNER.lib (`func`), build/views/tic_top_scan_CORNER.lib (`scan`), committed under views/ (run F17, on the former RTL and partition) |
| partition abstract and timing | views/tic_quad.lef, views/tic_quad_CORNER.lib (committed, run F18; each timing view serves both modes, at the worse value of each check) |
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
