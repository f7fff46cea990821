# Skew-correction datapath for a 16-way time-interleaved ADC

`tic_top` corrects the sixteen sub-ADCs of a 12-bit, 2.2 GS/s time-interleaved
converter in IHP SG13G2. Four forwarded-clock quads are captured double data
rate, buffered into the 137.5 MHz core clock, trimmed for offset and gain, and
corrected for sampling-time skew by a two-branch Farrow corrector with a
7-tap derivative FIR. Sixteen corrected 13-bit samples leave per core cycle,
in sample order. An estimator captures a calibration tone into eight SRAMs
and computes every sub-ADC's offset, gain and skew. Each quad is handled by
the hardened partition `tic_quad`, placed four times.

![routed top level, run F4](runs/tic_top_final.png)

The design is **not signed off**. The RTL is frozen at commit dbd96e3. The
partition has been through GDS and the whole sign-off four times (runs F1
to F4, runs/first_pass.rst and runs/closure.rst), and in run F4 five of its
endpoints miss by 37 ps at most. The top has been through GDS and the whole
sign-off once (run F4), after its memories moved to a column at the east
edge, with the misses listed below. Every miss is listed in
`signoff/pending` with its figure.

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| samples per core cycle | 16 | 16 | testbench, `test=workload` |
| latency, pin edge to output word | 24 cycles, equal for all lanes | 18 cycles, equal | testbench, largest over all runs |
| every lane aligned, four forwarded clocks at different phases and duty cycles | required | passes | testbench, `test=phases` |
| line and branch coverage, all runs | 90% | 100% and 100% at both levels | sign-off coverage, runs/coverage.rst |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both levels | sign-off mutants, runs/coverage.rst |
| partition utilization at the start of placement | 58% | 57.8% | floorplan check, run F1 |
| top utilization at the start of placement | 52% | 51.8% | floorplan check, run F1 |
| channels between partitions | at most 25 um | 20.16 um, no cells | floorplan check, run F1 |
| partition setup and hold, routed, slow and fast corners, both modes | no violation | setup -0.013 ns (1 endpoint), output setup -0.037 ns (2), scan hold -0.013 ns (2) | sign-off slack, run F4 |
| partition drc, lvs, routing, antenna, electrical | clean | clean | sign-off, run F4 |
| partition static IR drop | 1.5% | 0.092% (1.1 mV), worst rail | sign-off ir, run F4 |
| top static IR drop | 1.5% | 0.192% (2.3 mV), worst rail | sign-off ir, run F4 |
| power at the workload, typical corner | none | partition 48.9 mW, top with partitions 228.2 mW | sign-off power, run F4 |
| top routed | no overflow, no violation | global overflow 571 after the tree; 1,424 router violations, 2 shorts in lvs | run F4, runs/closure.rst |
| top setup and hold | no violation | setup -2.407 ns (46 endpoints), hold -0.315 ns (141); scan output hold -2.268 ns at `reg_rdata` | sign-off slack, run F4 |
| per-lane arrival spread at the capture flops, both corners | 350 ps | 14 of 16 lanes within, at most 0.331 ns; quad 2 lanes 2 and 3 0.464 and 0.521 ns at slow | flat timing, run F4 |
| `fwd_clk` insertion, `clk_core` insertion in a partition and from the pin | 2.7, 2.7, 4.6 ns | 1.008, 1.422, 4.738 ns at slow | flat timing, run F4 |
| `clk_core` skew in a partition and across the block | 0.5, 0.8 ns | 0.217, 1.370 ns at slow | flat timing, run F4 |
| partition cells (36,000 in the locked limits) | at most the limit | 26,918 without buffers, 30,834 with | synthesis, run F1 |
| top's own cells (26,000 in the locked limits) | at most the limit | 13,091 without buffers, 13,510 with | synthesis, run F1 |

## Status

The RTL is frozen at commit dbd96e3 (plan, Floorplan). Closed: the interface
specification and plan, the design review table with the second review's
cases, the reference model and its vectors, the RTL of both levels, the
testbench (12 runs, passing at both levels, 100% line and branch coverage,
every drawn mutant caught), constraints by level and mode, and the flow to
GDS. The partition has been through `make quad` and the whole sign-off
four times (runs F1 and F2 in runs/first_pass.rst, F3 and F4 in
runs/closure.rst).

Since run F4 (runs/closure.rst, run F5 and trial T7): the estimator's read
word is registered in each memory pair's gap and travels one pair a cycle,
which removes the 2.407 ns setup miss at placement and after the tree in
trial T7. The partition clones its shared exchange registers and fixes its
capture flops over their pins, the top fixes its converter pin buffers at
their pins, the outline stays at the frozen size, and a routed-database ECO
stage (`make eco`) repairs each mode. The figures below are still those of
run F4 until run F5 has been through sign-off.

Open, each with its figure in `signoff/pending`:
- The top's detailed routing leaves 1,424 violations, mostly in the memory
  column where the read registers' nets meet the memories' Metal5 straps.
  Sign-off finds 104 DRC markers there and under quad 2, and lvs two
  shorts. The top repairs no antennas yet (463
  nets), because diodes could not be legalized in the west strip and the
  memory gaps.
- The top misses setup by 2.407 ns on the estimator's read multiplexer and
  hold by 0.315 ns into the memories, and has electrical misses on the
  same nets.
- The top's `clk_core` tree reaches 4.738 ns of insertion and 1.370 ns of
  skew at the slow corner. The tree builder adds chains of about 20 delay
  buffers to both the partitions' and the registers' branches. In `scan`
  the `clk_reg` registers arrive 3.2 ns before the mean of `test_clk`, so
  output hold at `reg_rdata` misses by 2.268 ns.
- Lanes 2 and 3 of quad 2 miss the 350 ps spread (0.464 and 0.521 ns),
  because the row under that quad filled with repeaters and the converter
  pins' buffers were legalized away from their pins.
- The partition misses setup by 0.013 ns into `xe_out[17]`, output setup by
  0.037 ns at `xe_out[3]` and scan hold by 0.013 ns from `xe_in[11]` (run
  F4). Every other sign-off check of the partition passes.
- The top's gate-level simulation is an open `tool:` row. The sign-off
  command's gate-level build writes the clock-gate cells inline, and its
  simulator then never opens the estimator's two clock gates, so the four
  calibration tests hang on both netlists. The project's own gate-level
  run, with the cells kept as instances, stands in for it
  (runs/own_checks.rst).
- Nothing is signed off, and runs/signoff.csv holds no row.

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
