# Skew-correction datapath for a 16-way time-interleaved ADC

`tic_top` corrects the sixteen sub-ADCs of a 12-bit, 2.2 GS/s time-interleaved
converter in IHP SG13G2. Four forwarded-clock quads are captured double data
rate, buffered into the 137.5 MHz core clock, trimmed for offset and gain, and
corrected for sampling-time skew by a two-branch Farrow corrector with a
7-tap derivative FIR. Sixteen corrected 13-bit samples leave per core cycle,
in sample order. An estimator captures a calibration tone into eight SRAMs
and computes every sub-ADC's offset, gain and skew. Each quad is handled by
the hardened partition `tic_quad`, placed four times.

![routed top level, run F8 (final database built by make)](runs/tic_top_final.png)

The partition `tic_quad` is **signed off**: run F5 gives SIGNOFF PASS with
every check passed, repeated in run F8 on its rebuilt stream and again
after a rebuild by make from an empty build folder
(runs/signoff_tic_quad_f10.txt, recorded in runs/signoff.csv). The top
`tic_top` gives **SIGNOFF OPEN** in run F8 (runs/signoff_tic_top_f8.txt,
recorded in runs/signoff.csv): 29 checks pass, among them routing, lvs,
drc, slack in both modes and electrical, and the only open check is
gate-level simulation, a `tool:` row of `signoff/pending` for which the
project's own gate-level run stands in. So the top is not signed off in
the command's sense. The RTL is frozen at commit dbd96e3, with the later
changes listed in the plan (RTL freeze).

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| samples per core cycle | 16 | 16 | testbench, `test=workload` |
| latency, pin edge to output word | 24 cycles, equal for all lanes | 18 cycles, equal | testbench, largest over all runs |
| every lane aligned, four forwarded clocks at different phases and duty cycles | required | passes | testbench, `test=phases` |
| line and branch coverage, all runs | 90% | 100% and 100% at both levels | sign-off coverage, runs/coverage.rst |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both levels | sign-off mutants, runs/coverage.rst |
| partition utilization at the start of placement | 58% | 57.8% | floorplan check, run F1 |
| top utilization at the start of placement | 52% | 55.2% inside the outline frozen at the RTL freeze (the check allows 4 points over the target there) | floorplan check, run F5 |
| channels between partitions | at most 25 um | 20.16 um, no cells | floorplan check, run F1 |
| partition setup and hold, routed, slow and fast corners, both modes | no violation | setup +0.106 ns, hold +0.075 ns | sign-off slack, run F5 (flow of commit 9475969) |
| partition, every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off, run F5 |
| partition static IR drop | 1.5% | 0.083% (1.0 mV), worst rail | sign-off ir, run F5 |
| top static IR drop | 1.5% | 0.21% (2.5 mV), worst rail | sign-off ir, run F8 |
| power at the workload, typical corner | none | partition 49.1 mW (run F5), top with partitions 231.6 mW (run F8) | sign-off power |
| top routed | no overflow, no violation | global overflow 0; 0 router violations after the fix stage; sign-off routing, antenna, drc and lvs pass | run F8, runs/closure.rst |
| top setup and hold, func | no violation | setup +0.078 ns, hold +0.031 ns; recovery and removal pass at every corner | sign-off slack, run F8 |
| top timing in scan | no violation | setup, hold and removal pass at every corner; port register skew within the command's window | sign-off slack and clocks, run F8 |
| top, every sign-off check | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, gate-level simulation open as a `tool:` row | sign-off, run F8 |
| per-lane arrival spread at the capture flops, both corners | 350 ps | all 16 lanes within, at most 0.293 ns at slow and 0.112 ns at fast | flat timing, run F8 |
| `fwd_clk` insertion, `clk_core` insertion in a partition and from the pin | 2.7, 2.7, 4.6 ns | 1.108, 1.306, 3.853 ns at slow | flat timing, run F8 |
| `clk_core` skew in a partition and across the block | 0.5, 0.8 ns | 0.162 ns; **1.081 ns at slow** (0.522 ns at fast) | flat timing, run F8 |
| partition cells (36,000 in the locked limits) | at most the limit | 26,918 without buffers, 30,834 with | synthesis, run F1 |
| top's own cells (26,000 in the locked limits) | at most the limit | 13,825 without buffers, 14,254 with | synthesis, run F5 |

## Status

Closed: the interface specification and plan, the design review table,
the reference model and its vectors, the RTL of both levels, the testbench
(12 runs, passing at both levels, 100% line and branch coverage, every
drawn mutant caught), constraints by level and mode, the flow to GDS with
its ECO and fix stages, the partition's sign-off (runs F5 and F8,
runs/closure.rst), and the hand-off views of both levels. The abstracts and
timing models are committed under views/ and held equal to the built ones
by each level's sign-off.

The top of run F8 (runs/closure.rst, run F8 of the top) is run F7 built by
make up to its scan ECO with the flow of commit 2d198f4, followed by the fix
stage and final stage of commit 68d9ccf, and signed off as a whole run on
its final database (runs/signoff_tic_top_f8.txt). Figures in the table
above that name runs F1 to F5 were not measured again in run F8.

Open:
- The top's gate-level simulation is an open `tool:` row: the sign-off
  command's gate-level build never opens the estimator's two clock gates,
  so four calibration tests hang (tried again with signoff 1.6d on run F8's
  netlists, same four tests on both). The project's own gate-level run,
  with the cells kept as instances, stands in for it and passes all four
  tests on both netlists of run F8 (runs/own_checks.rst).
- Flat timing of run F8 passes the lane spread and insertion targets and
  fails `clk_core` skew across the block at slow (1.081 ns against 0.8 ns).
  The memories' clock pins set it. Their lead came out at 0.80 ns because
  the tree stage delays them at the data gate, where the gate's own
  registers cap the delay. Three trials did not replace run F8
  (runs/closure.rst, runs F9, F10 and F12). Run F9 delayed the memories below
  the gate with a lead of 0.35 ns, which moved the hold of the write data
  into 428 hold buffers beside the memory column, and its global routing
  did not converge. Run F10 launched the write word on the falling edge
  and needed 34 hold buffers after the tree, but its 384 new flops raise
  the top's starting utilization to 56.8%, over the 56% that the floorplan
  check allows inside the frozen outline. Run F12 passes the write word
  through a latch open while the clock is low (55.9% at the start of
  placement). Its tree stage spread the block's clock sinks over 0.543 ns
  at slow, against 0.983 ns for run F8's design, and it routed to GDS
  with 0 router violations; flat timing measures 0.609 ns of skew across
  the block at slow (0.319 ns at fast). But its sign-off fails setup by 0.442 ns on
  one estimator path that crosses the band, and the slew of four memory
  data pins that its latches drive over long wires
  (runs/signoff_tic_top_f12.txt). Trial F13 fixed the latches over their
  pins and reached global routing with the same setup path short: the
  ripple carry of the DFT accumulator's lower half (36 gates, 5.5 ns at
  slow) and a long wire from its end to the carry flop. The RTL and flow on
  main are run F8's; the trials are on branches `f12` and `f13`.
- Flat timing in `scan` of run F8 failed hold at 272 endpoints, 268 of them
  `D` pins of scan flops that shift does not capture and 4 removal checks
  timed from a flat mean of the test clock. The script now sets the `D`
  checks aside where the mode holds `SCE` at 1, fails on any scan flop that
  it does not hold, and takes the port delays' reference register from
  sign-off's own timing. Its self-test passes on placed databases.
- The model check of run F8's views fails at slow on the register port's
  inputs (up to +0.213 ns against a tolerance of 0.145 ns) and the top's
  scan inputs, and the `scan` model has no arcs for the partitions' chains
  (doc/integration.rst, Timing models). The views script now writes the
  derated setup and hold values and reads scan views of the partition. On
  the partition's sign-off data and the top's tree database the register
  port and scan groups then pass. Built on the routed top of run F12
  (trial), the views came out equal at the whole sign-off run to those
  built from its extraction-only run, and the model check passed every
  `func` group at both corners (register port -0.003 ns), but failed the
  `scan` group at the partitions' sixteen chain inputs, where the model's
  setup and hold values differ from flat timing by up to +0.515 and
  -0.468 ns at slow (0.192 ns at fast), as if the model's clock reached
  the partitions' first scan flops that much later (runs/closure.rst,
  run F12). The committed
  views are still run F8's and sign-off's `rebuilt` check is a row of
  `signoff/pending`.
- Flat timing in `scan` passes on run F12's routed top at both corners
  (hold +0.201 / +0.047 ns), with the shift-mode `D` checks set aside on
  the 16,596 scan flops whose `SCE` the mode holds; run F8's design has
  not been timed flat again with the changed script.
- No release is made. `make signoff` now runs the levels' sign-off, the
  gate-level stand-in and the other own checks beside the top's flow. Its
  first run from an empty build folder (commit 810a1d3) passed the
  partition's flow and sign-off and was stopped in the top's global
  routing (run F9); its second (run F11, commit 035670c) passed the
  partition's sign-off again and was stopped in the top's detailed
  routing. Its floorplan checks now read the stages that they judge, since
  at the final stage both levels fail them (run F12).

Resolved since run F8: the ECO stage and the fix stage share their
extraction, pin lists, router-violation nets and grid origin
(flow/extract.tcl). Resolved in run F8: the five Metal5 shorts of pair 3's address bus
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
| `make ci` | sign-off lock, design, testbench, coverage and mutants at both levels; both levels through placement with the early sign-off; the floorplan check, the scan shift simulation and the four-state reset check, each with its bad-input self-test, and the flat timing script's self-test |
| `make signoff` | rebuilds `tic_quad` and then `tic_top` to GDS, runs `signoff run --record` on each level, the gate-level stand-in on both netlists, the other own checks, the hand-off views (first from sign-off's extraction, then from the whole run) and the model check, side by side where they can, and writes build/signoff_summary/summary.txt with the wall time |
| `make quad`, `make top` | the flow to GDS (build/LEVEL/9_final.gds, .odb, .def, .v, .spef and the picture); for the partition also its LEF and one Liberty view per corner |
| `make top-place` | both levels through placement, with the partition's views from its placement |
| `make scan-shift`, `make flat-timing`, `make gate-sim` | the own checks on the built levels: a pattern through every scan chain, flat timing across the hierarchy with lane spread, clock insertion and skew, and the four calibration tests on the top's synthesized and routed netlists (the stand-in for sign-off's gate-level simulation) |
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
| top abstract | build/views/tic_top.lef (committed as views/tic_top.lef, run F8) |
| top timing | build/views/tic_top_CORNER.lib (`func`), build/views/tic_top_scan_CORNER.lib (`scan`), committed under views/ (run F8) |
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
