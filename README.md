# Skew-correction datapath for a 16-way time-interleaved ADC

`tic_top` corrects the sixteen sub-ADCs of a 12-bit, 2.2 GS/s time-interleaved
converter in IHP SG13G2. Four forwarded-clock quads are captured double data
rate, buffered into the 137.5 MHz core clock, trimmed for offset and gain, and
corrected for sampling-time skew by a two-branch Farrow corrector with a
7-tap derivative FIR. Sixteen corrected 13-bit samples leave per core cycle,
in sample order. An estimator captures a calibration tone into eight SRAMs
and computes every sub-ADC's offset, gain and skew. Each quad is handled by
the hardened partition `tic_quad`, placed four times.

![routed top level, run F7 (final database built by make)](runs/tic_top_final.png)

The partition `tic_quad` is **signed off**: run F5 gives SIGNOFF PASS with
every check passed (runs/signoff_tic_quad_f5.txt, recorded in
runs/signoff.csv). The top `tic_top` is **not signed off**. Run F7 built it
by make from floorplan to the final database; its sign-off passes every
hold, recovery and removal check in both modes, clocks, parasitics, grid,
antenna, ir, drc and levels. Its misses, listed below and in `signoff/pending`
with their figures, are five Metal5 shorts of one memory address bus
(routing, lvs), setup of -0.033 ns at two endpoints, slew just over the
limit at two memory address pins and capacitance 1.2 fF over at one
register output, and the `tool:` row of gate-level simulation. The RTL is frozen at commit dbd96e3, with the later changes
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
| top static IR drop | 1.5% | 0.21% (2.5 mV), worst rail | sign-off ir, run F7 |
| power at the workload, typical corner | none | partition 49.1 mW (run F5), top with partitions 231.6 mW (run F7) | sign-off power |
| top routed | no overflow, no violation | global overflow 0; 23 router violations after detailed routing, 10 after the ECOs; sign-off antenna passes, routing fails on 5 Metal5 shorts of the address bus of pair 3's memories (four to VDD) | run F7, runs/closure.rst |
| top setup and hold, func | no violation | setup -0.033 ns (2 endpoints); hold and recovery pass at every corner | sign-off slack, run F7 |
| top timing in scan | no violation | hold and removal pass at every corner; port register skew within the command's window | sign-off slack and clocks, run F7 |
| per-lane arrival spread at the capture flops, both corners | 350 ps | all 16 lanes within, at most 0.293 ns at slow and 0.112 ns at fast | flat timing, run F7 |
| `fwd_clk` insertion, `clk_core` insertion in a partition and from the pin | 2.7, 2.7, 4.6 ns | 1.108, 1.306, 3.836 ns at slow | flat timing, run F7 |
| `clk_core` skew in a partition and across the block | 0.5, 0.8 ns | 0.162 ns; 1.061 ns at slow (0.510 ns at fast) | flat timing, run F7 |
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

The top of run F7 (runs/closure.rst, run F7 of the top) was built by make
with the flow of commit 2d198f4 and signed off as a whole run on its final
database (runs/signoff_tic_top_f7.txt). Figures in the table above that name
runs F1 to F5 were not measured again in run F7.

Open, each with its figure in `signoff/pending`:
- Five Metal5 shorts, four of them to VDD, on the address bus of the
  memories of pair 3 (routing; the one lvs short). The bus's repeaters stand
  at the east end of the gap above, the only free rows of the column, so the
  nets come down over the memory to a pin row under the macro grid's Metal5
  stripe, and every ECO routes them again on the same guides.
- Setup -0.033 ns at two endpoints, slew at the `A_ADDR[0]` pins of pair 0's
  memories 4% over their limit, capacitance 301.2 fF against 300 fF at one
  register output.
- The top's gate-level simulation is an open `tool:` row: the sign-off
  command's gate-level build never opens the estimator's two clock gates,
  so four calibration tests hang (tried again with signoff 1.6d in run F7,
  same four tests on both netlists). The project's own gate-level run,
  with the cells kept as instances, stands in for it (runs/own_checks.rst).
- Flat timing of run F7 passes the lane spread and insertion targets and
  fails `clk_core` skew across the block at slow (1.061 ns against 0.8 ns)
  and hold in `scan` across the partitions' own clock domains (272
  endpoints, as in run F4).
- The top's hand-off views and the model check have not run on a signed-off
  top, and no release is made.

Resolved in run F7: the ECO's detours round the quads (run F6's setup of
-3.285 ns and slews up to 5.9 ns: the incremental route now uses the
global-route grid and gets its tracks back), the own tree's nets opened by
the ECO, hold, scan removal, the clock pin slew in the memory column (tap
groups split at macros) and the scan ECO's stop in detailed routing.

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
