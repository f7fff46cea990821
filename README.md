# Skew-correction datapath for a 16-way time-interleaved ADC

`tic_top` corrects the sixteen sub-ADCs of a 12-bit, 2.2 GS/s time-interleaved
converter in IHP SG13G2. Four forwarded-clock quads are captured double data
rate, buffered into the 137.5 MHz core clock, trimmed for offset and gain, and
corrected for sampling-time skew by a two-branch Farrow corrector with a
7-tap derivative FIR. Sixteen corrected 13-bit samples leave per core cycle,
in sample order. An estimator captures a calibration tone into eight SRAMs
and computes every sub-ADC's offset, gain and skew. Each quad is handled by
the hardened partition `tic_quad`, placed four times.

![placed top level](runs/tic_top_place.png)

The design is **not signed off**. It is at the trial netlist: both levels are
synthesized at full size and placed on the designed floorplan. Clock trees,
routing, GDS and the full sign-off run come next. What is open is listed in
`signoff/pending` and under Status below.

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| samples per core cycle | 16 | 16 | testbench, `test=workload` |
| latency, pin edge to output word | 24 cycles, equal for all lanes | 18 cycles, equal | testbench, largest over all runs |
| every lane aligned, four forwarded clocks at different phases and duty cycles | required | passes | testbench, `test=phases` |
| partition setup slack at placement, slow corner, 5% derate, 200 ps uncertainty | within 5% of the period (-0.36 ns) | -0.05 ns | runs/placement.rst, run P4 |
| top setup slack at placement, same conditions | within 5% of the period | -0.33 ns (memory read registers) | runs/placement.rst, run P4 |
| partition utilization at the start of placement | 58% | 58.0% | floorplan check, run P4 |
| top utilization at the start of placement | 52% | 52.0% | floorplan check, run P4 |
| channels between partitions | at most 25 um | 20.16 um, no cells | floorplan check, run P4 |
| partition cells (planned 36,000 in the locked limits) | at most 1.5 times | 26,855 without buffers, 30,830 with | synthesis, run P4 |
| top's own cells (planned 26,000) | at most 1.5 times | 13,120 without buffers, 13,540 with | synthesis, run P4 |
| setup and hold in every mode at both corners, routed | no violation | not run | first full pass |
| per-lane arrival spread at the capture flops | 350 ps | not measured | needs the clock tree |
| clock insertion and skew | 2.7 / 4.6 ns, 0.5 / 0.8 ns | not measured | needs the clock tree |
| static IR drop per rail | 1.5% per level | not measured | needs routing |

## Status

Closed: the interface specification and plan (doc/), the design review table,
the bit-accurate reference model and its vectors, the full RTL of both
levels, the self-checking testbench (8 runs, all passing at both levels),
mutants at both levels, constraints by level and mode with the early sign-off
passing in both modes, and the flow through placement of both levels.

Open:
- At placement both levels meet the setup target of 5% of the period but
  not zero slack: the top's memory read registers miss by 0.33 ns, the
  partition's register read path by 0.05 ns.
- Clock trees, routing, GDS, hand-off views and the whole sign-off run.
- Coverage is not measured yet, and the scan shift simulation, flat
  timing and the spread, clock and drop scripts are not written yet. The
  four-state reset check (`make xcheck`) runs on the synthesized netlists,
  since Icarus cannot elaborate the RTL's indexed array selects.
- Known survivors and weaknesses are listed in runs/trial_netlist.rst.

## Tools

The project needs the installed sign-off command `signoff` (the only judge of
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator 5, KLayout, Python 3, GNU make, jq, and the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`
(read for its settings only). ImageMagick's `convert` scales the pictures in
runs/.

## Use

The test command is `make ci`. `.ci/run` installs what it can and calls it.

| command | does |
|---|---|
| `make ci` | sign-off lock, design, testbench and mutants at both levels, the partition and the top through placement, the early sign-off of both placed levels, the floorplan check and its self-test |
| `make quad`, `make top` | the flow through placement (build/LEVEL/5_place.odb and its picture), and the partition's abstract and timing views |
| `make cases` | regenerates tests/cases from the reference model |
| `make xcheck` | four-state Icarus simulation of the synthesized levels: every control output known after reset |
| `make pictures` | scales the placed pictures into runs/ |
| `python3 model/test_model.py` | the model's own tests |

`build/` holds every result and can be a link to a cache folder; every stage
reruns when the content of its inputs changes.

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
| scripts/ | CI driver and floorplan check |
| runs/ | run table, run records, placed pictures |
