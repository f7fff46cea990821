# Skew-correction datapath for a 16-way time-interleaved ADC

`tic_top` corrects the sixteen sub-ADCs of a 12-bit, 2.2 GS/s time-interleaved
converter in IHP SG13G2. Four forwarded-clock quads are captured double data
rate, buffered into the 137.5 MHz core clock, trimmed for offset and gain, and
corrected for sampling-time skew by a two-branch Farrow corrector with a
7-tap derivative FIR. Sixteen corrected 13-bit samples leave per core cycle,
in sample order. An estimator captures a calibration tone into eight SRAMs
and computes every sub-ADC's offset, gain and skew. Each quad is handled by
the hardened partition `tic_quad`, placed four times.

![routed top level, run F5 after its functional ECO](runs/tic_top_final.png)

The partition `tic_quad` is **signed off**: run F5 gives SIGNOFF PASS with
every check passed (runs/signoff_tic_quad_f5.txt, recorded in
runs/signoff.csv). The top `tic_top` is **not signed off**. In run F5 it
routes with its antenna and routing checks passing, and its misses, listed
below and in `signoff/pending` with their figures, are in timing, clocks in
scan, electrical limits, and two faults of the flow that are fixed but not
yet rerun. The RTL is frozen at commit dbd96e3, with the later changes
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
| top static IR drop | 1.5% | 0.192% (2.3 mV), worst rail | sign-off ir, run F4 |
| power at the workload, typical corner | none | partition 49.1 mW (run F5), top with partitions 228.2 mW (run F4) | sign-off power |
| top routed | no overflow, no violation | global overflow 0 before repair; 5 router violations (Metal5 shorts) after 64 passes; sign-off routing and antenna pass | run F5 routed, runs/closure.rst |
| top setup and hold, func | no violation | setup -0.081 ns (4 endpoints), recovery -0.346 ns (11), hold -0.090 ns (2) | sign-off slack, run F5 after the functional ECO |
| top timing in scan | no violation | removal -2.142 ns, input hold -1.551 ns (`clk_reg` registers 2.0 ns after `test_clk`'s mean) | sign-off slack and clocks, run F5 after the functional ECO |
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

The top of run F5 (runs/closure.rst, run F5 of the top) was routed by make
from the partition's run F5 views; its scan ECO stopped on congestion, and
its sign-off figures come from final databases written by the final
stage's script outside make. Figures in the table above that name run F4
were not measured again in run F5.

Open, each with its figure in `signoff/pending`:
- In scan the `clk_reg` registers arrive about 2 ns after `test_clk`'s mean
  at the port registers (removal -2.142 ns, input hold -1.551 ns). The own
  tree balances `clk_reg` to the top's `clk_core` registers, not to scan's
  mean, which the converter capture flops pull earlier.
- Setup -0.081 ns and recovery -0.346 ns at the estimator, hold -0.090 ns at
  two scan inputs, electrical misses at 15 slew, 2 capacitance and one
  fanout pin, and clock pin slew at 23 read registers of the memory column.
- Two faults of the flow that sign-off found in run F5 are fixed in the
  flow but not yet rerun: the own clock tree's nets shared their buffers'
  names (the netlist could not be read and 360 nets lost parasitics), and
  1,000 supply pins of do-not-touch cells were on no net.
- drc of run F5 had not finished; run F4 had 104 markers.
- The top's gate-level simulation is an open `tool:` row: the sign-off
  command's gate-level build never opens the estimator's two clock gates,
  so four calibration tests hang (tried again with signoff 1.6d in run F5).
  The project's own gate-level run, with the cells kept as instances,
  stands in for it (runs/own_checks.rst).
- Flat timing, the top's hand-off views and the model check have not run
  on run F5, and no release is made.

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
