# Skew-correction datapath for a 16-way time-interleaved ADC

`tic_top` corrects the sixteen sub-ADCs of a 12-bit, 2.2 GS/s time-interleaved
converter in IHP SG13G2. Four forwarded-clock quads are captured double data
rate, buffered into the 137.5 MHz core clock, trimmed for offset and gain, and
corrected for sampling-time skew by a two-branch Farrow corrector with a
7-tap derivative FIR. Sixteen corrected 13-bit samples leave per core cycle,
in sample order. An estimator captures a calibration tone into eight SRAMs
and computes every sub-ADC's offset, gain and skew. Each quad is handled by
the hardened partition `tic_quad`, placed four times.

![routed top level, run F6 after its functional ECO (final database written outside make)](runs/tic_top_final.png)

The partition `tic_quad` is **signed off**: run F5 gives SIGNOFF PASS with
every check passed (runs/signoff_tic_quad_f5.txt, recorded in
runs/signoff.csv). The top `tic_top` is **not signed off**. In run F6 its
sign-off passes 20 checks, among them grid, antenna, ir, levels and the
clock port skew in both modes; its misses, listed below and in
`signoff/pending` with their figures, are 37 own-tree nets that the ECO's
routing left open (fixed in the ECO stage and shown in a trial, not yet
through make), timing through fanout trees of a delay cell (setting
withdrawn), electrical limits and clock pin slew. The RTL is frozen at commit dbd96e3, with the later changes
listed in the plan (RTL freeze).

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
| top static IR drop | 1.5% | 0.206% (2.5 mV), worst rail | sign-off ir, run F6 |
| power at the workload, typical corner | none | partition 49.1 mW (run F5), top with partitions 232.1 mW (run F6) | sign-off power |
| top routed | no overflow, no violation | global overflow 0 before repair; 3 router violations after detailed routing, 0 after the functional ECO; sign-off antenna passes, routing fails on 37 own-tree nets that the ECO left open (passes in trial E1) | run F6, runs/closure.rst |
| top setup and hold, func | no violation | setup -3.285 ns (76 endpoints, delay-cell fanout trees), recovery +0.063 ns, hold -0.108 ns (28) | sign-off slack, run F6 after the functional ECO |
| top timing in scan | no violation | removal -0.505 ns (2 endpoints), shift hold -0.108 ns; port register skew 0.449 ns against 1.2 ns | sign-off slack and clocks, run F6 after the functional ECO (scan ECO not applied) |
| per-lane arrival spread at the capture flops, both corners | 350 ps | 14 of 16 lanes within, at most 0.331 ns; quad 2 lanes 2 and 3 0.464 and 0.521 ns at slow | flat timing, run F4 |
| `fwd_clk` insertion, `clk_core` insertion in a partition and from the pin | 2.7, 2.7, 4.6 ns | 1.008, 1.422, 4.738 ns at slow | flat timing, run F4 |
| `clk_core` skew in a partition and across the block | 0.5, 0.8 ns | 0.217, 1.370 ns at slow | flat timing, run F4 |
| partition cells (36,000 in the locked limits) | at most the limit | 26,918 without buffers, 30,834 with | synthesis, run F1 |
| top's own cells (26,000 in the locked limits) | at most the limit | 13,825 without buffers, 14,254 with | synthesis, run F5 |

## Status

Closed: the interface specification and plan, the design review table,
the reference model and its vectors, the RTL of both levels, the testbench
(12 runs, passing at both levels, 100% line and branch coverage, every
drawn mutant caught), constraints by level and mode, the flow to GDS with
its ECO stage, and the partition's sign-off (run F5, runs/closure.rst).
The partition's abstract and timing views are committed under views/ and
held equal to the built ones by sign-off.

The top of run F6 (runs/closure.rst, run F6 of the top) was built by make
through routing and the functional ECO; its scan ECO stopped in detailed
routing, and its sign-off figures come from a final database written by
the final stage's script outside make from the functional ECO. Figures in
the table above that name runs F4 or F5 were not measured again in run F6.

Open, each with its figure in `signoff/pending`:
- The ECO's detailed routing breaks the own clock tree's nets, which carry
  a non-default rule: after run F6's functional ECO 37 of the 57 such nets
  were open in the layout (routing and lvs), while the routed database
  before the ECO passes the routing check. The same break stopped the scan
  ECO (DRT-0206), so `make top` ends there. The ECO now routes those nets
  afresh; with that change the functional ECO, repeated outside make (trial
  E1 in runs/closure.rst), passes sign-off's routing, lvs and parasitics
  checks. It has not been through a make run.
- Setup -3.285 ns in run F6: its electrical repair built fanout trees of a
  delay cell, because the two-drive buffer had been left out of the top's
  repair. The setting is withdrawn; trial T9 repeated placement to global
  routing without it. Hold misses up to -0.108 ns at 28 endpoints (fast),
  scan removal -0.505 ns at `u_reg_reset_sync`, electrical misses (slew at
  31 pins, capacitance at 7), and clock pin slew of 199 ps against 150 ps
  at 18 read registers of the memory column.
- drc of the top has not passed in any run (run F4: 104 markers).
- The top's gate-level simulation is an open `tool:` row: the sign-off
  command's gate-level build never opens the estimator's two clock gates,
  so four calibration tests hang (tried again with signoff 1.6d during run
  F6, same four tests on both netlists). The project's own gate-level run,
  with the cells kept as instances, stands in for it (runs/own_checks.rst).
- Flat timing, the top's hand-off views and the model check have not run
  on runs F5 or F6, and no release is made.

Resolved in run F6: the `clk_reg` scan skew (port register skew now within
its limit in scan; run F5's record named the wrong cause, corrected in
runs/closure.rst), the recovery miss from `quad_reset_pipe[0]`, the fanout
of 48, and the two flow faults of run F5 (net names of the own tree, supply
pins of do-not-touch cells: `grid` passes).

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
| `make signoff` | rebuilds `tic_quad` and then `tic_top` to GDS, runs `signoff run` on each level, the own checks, the hand-off views and the model check, and prints a summary |
| `make quad`, `make top` | the flow to GDS (build/LEVEL/9_final.gds, .odb, .def, .v, .spef and the picture); for the partition also its LEF and one Liberty view per corner |
| `make top-place` | both levels through placement, with the partition's views from its placement |
| `make scan-shift`, `make flat-timing` | the own checks on the built levels: a pattern through every scan chain, and flat timing across the hierarchy with lane spread, clock insertion and skew |
| `make cases` | regenerates tests/cases from the reference model |
| `make xcheck` | four-state Icarus simulation of the synthesized levels: every control output known after reset |
| `make pictures` | scales the routed pictures into runs/ |
| `make eco LEVEL=...` | the routed-database ECO, once for each mode (plan, ECO flow) |
| `make views`, `make model-check` | the hand-off views, and the top's timing models against flat timing (with `make model-check-selftest`) |
| `python3 model/test_model.py` | the model's own tests |

`build/` holds every result and can be a link to a cache folder; every stage
reruns when the content of its inputs changes.

## Hand-off views

`make views` builds the hand-off set into build/views/ from the signed-off
databases and sign-off's parasitics, with a manifest of every file, its size
and checksum, the commit and the sign-off runs (doc/integration.rst).

| view | file |
|---|---|
| GDS | build/views/tic_top.gds (partitions and memories merged) |
| netlist | build/views/tic_top.v, build/views/tic_quad.v |
| parasitics | build/views/tic_top_CORNER.spef, build/views/tic_quad_CORNER.spef |
| top abstract | build/views/tic_top.lef |
| top timing | build/views/tic_top_CORNER.lib (`func`), build/views/tic_top_scan_CORNER.lib (`scan`) |
| partition abstract and timing | views/tic_quad.lef, views/tic_quad_CORNER.lib (committed, held equal to the built ones by sign-off's `rebuilt` check) |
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
