Own checks
==========

These scripts measure what the sign-off command does not. Each writes under
the folder in `OUT`, prints one PASS or FAIL line for every figure and a
summary line last, and exits with a nonzero status on any failure, missing
file or tool error.

Scan shift simulation
---------------------

`scripts/scan_shift.sh` writes the netlist of the scan-stitched database of
each level with `write_verilog` and traces every chain in the same database,
from its `scan_in` port through buffers, inverters and lockup latches to the
`scan_out` port that it must reach. At the top the partitions stay as their
own netlists, so each of the 16 chains that pass through a partition is
traced and simulated from pin to pin. Icarus then shifts a pseudo-random
pattern through all chains at once, with `test_mode` and `scan_en` at 1 and
every clock pin on one 25 MHz test clock. A chain passes when the 256 bits
after its shift count come out at `scan_out` exactly as they went in, with no
unknown bit.

The shift count of a chain follows from the database and not from a
constant. Every element adds the cycle in which its clock pin next rises
after the bit arrives. A flop on an inverted clock (the falling-edge capture
flops) takes its bit half a cycle after the flop before it, so a chain that
ends on those flops shifts one cycle less than it has flops. A lockup latch
behind such a flop holds the bit over the next rising edge and adds a cycle.
The testbench drives each bit 10 ns after a rising edge and samples 30 ns
after one, which the count assumes.

The kit's flop and latch models switch Q in the same simulation step as
their clock, so a flop behind a clock buffer or a clock gate can take the
bit that its neighbour has just launched. The script therefore simulates a
run-time copy of the cell models in which Q has a delay of 100 ps. The
memories are read as the kit's models and are not on any chain.

.. list-table::
   :header-rows: 1

   * - command
     - runs
   * - `bash scripts/scan_shift.sh`
     - both levels, on the latest of `9_final`, `5_place` and
       `4_global_place` that exists at both
   * - `bash scripts/scan_shift.sh 5_place`
     - both levels, on the named database
   * - `LEVELS=tic_quad bash scripts/scan_shift.sh`
     - the partition alone (the top always runs the partition first)
   * - `bash scripts/scan_shift.sh --selftest`
     - the partition, with chain 1 fed from `scan_in[2]` in a copy of its
       netlist, and passes only when chain 1 and no other chain fails

The default output folder is `build/own_checks/scan_shift`. It holds the
netlists, the chain tables (`LEVEL_chains.txt`, with every run of elements
and its clock), and the compile and simulation logs.

Trial on the placed databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`bash scripts/scan_shift.sh 5_place` ran on `build/tic_quad/5_place.odb`
and `build/tic_top/5_place.odb`, and the partition alone also on
`4_global_place`.

.. list-table::
   :header-rows: 1

   * - level and database
     - chains
     - shift cycles
     - result
     - time
   * - `tic_quad`, `5_place`
     - 4
     - 769, 770, 770, 769
     - pass
     - 23 s
   * - `tic_quad`, `4_global_place`
     - 4
     - 769, 770, 770, 769
     - pass
     - 18 s
   * - `tic_top`, `5_place`
     - 20
     - 769 to 770 through the partitions, 941 to 942 at the top
     - fails on chain 0, 19 chains pass
     - 211 s

The partition's chain 3 has 770 flops and ends on the 28 falling-edge
capture flops, so it shifts in 769 cycles, and the simulation agrees. The
lockup latch of chain 2 sits behind a rising-edge `clk_core` flop and adds
no cycle.

The top fails on chain 0::

    FAIL chain 0: 769 shift cycles, 0 of 256 bits wrong and 134 unknown, first at cycle 770
    SCAN FAIL: 1 of 20 chains

In the written netlist a tie-low cell and the partition's chain both drive
`scan_out[0]`::

    sg13g2_tielo _19089_ (.L_LO(scan_out[0]));
    assign scan_out[0] = u_quad0_scan_scan_out[0];

Before stitching, that tie cell drove `scan_out[0]` and the memories' BIST
inputs. When the port is moved onto the chain, the net keeps the tie cell
and the BIST loads, and with them the name `scan_out[0]`. The database is
connected correctly, but `write_verilog` names a net after the port of the
same name, so the netlist shorts the tie cell to the port. The fix belongs
in the scan stitching, which must rename a net that it leaves behind with
other loads. The stitching now does so (`drive_port` in `flow/scan.tcl`),
and the top passes, as the first full pass below shows.

`bash scripts/scan_shift.sh --selftest` ran on the partition's `5_place`
and passes in 24 s. Chain 1 then shows 129 of 256 bits wrong and the other
three pass.

The partition's first clock tree database also passes
(`LEVELS=tic_quad bash scripts/scan_shift.sh 6_cts`, 31 s), and it passes
with the kit's unchanged models as well, so the hazard that the delay on Q
guards against has not been seen. The top has no clock tree yet. No chain of
the present stitching has a lockup latch behind a falling-edge flop, so that
rule of the count is not exercised.

Flat timing
-----------

`scripts/flat_timing.sh` times the top flat, with each partition instance as
its own netlist and parasitics, in one OpenSTA session for each mode (`func`,
`scan`) and corner (`slow_1p08V_125C`, `fast_1p32V_m40C`). The session,
`scripts/flat_timing.tcl`, reads the kit's Liberty of its corner (the
memory's fast view is characterized at -55 C), reads the final netlists of
`tic_quad` and `tic_top`, links `tic_top` and fails on any cell that it
cannot find. It reads the top's SPEF, and the partition's SPEF once for each
instance with `-path`, and fails unless every driver is annotated with all
its loads. It then reads `constraints/tic_top.MODE.sdc` with
`clock_tree_built` set and propagates every clock.

In a flat netlist the partition pins are no timing nodes, so the top's bound
on `rst_adc_n` at `u_quad*/adc_rst_n` matches no endpoint (8 warnings in
`sdc.log`). The partition's own exceptions, from
`constraints/tic_quad.MODE.sdc`, take its place. The script evaluates that
file with every object query kept as a pattern and applies every path
exception in it to every instance, as written there with its reason. A
partition port in an exception becomes the top port that drives it, or a
`-through` the partition pin. In `func` eight exceptions apply to each of
the four instances, a bound and a hold false path each for the converter
reset, the synchronizer inputs, the buffer read and the lockup latch. The
scan constraints of the partition have none. An exception that matches
nothing stops the session, and so does case analysis or a disabled arc on
an inner pin of the partition, which the flat run does not carry.

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - limit
   * - worst setup and hold slack
     - `worst_slack -max` and `-min`
     - 0
   * - violating endpoints
     - setup and hold endpoints with negative slack
     - 0
   * - per-lane spread
     - delay from the data pin to D less the `fwd_clk` latency at the flop,
       over the 15 capture flops of the lane (both edges of its seven pins
       and the quad's frame flop) and both data transitions, the largest less
       the smallest
     - 0.350 ns
   * - `fwd_clk` insertion
     - largest latency from the top's `fwd_clkN` pin to a capture flop of
       quad N
     - 2.7 ns
   * - `clk_core` insertion from the block pin
     - largest latency from the `clk_core` pin to a register, latch or
       memory clock pin of the top or a partition
     - 4.6 ns
   * - `clk_core` insertion inside a partition
     - largest latency to the partition's sinks, less the arrival at the
       earliest leaf load of its `clk_core` net
     - 2.7 ns
   * - `clk_core` skew across the block
     - largest less smallest latency over every `clk_core` sink
     - 0.8 ns
   * - `clk_core` skew within a partition
     - the same over the partition's sinks
     - 0.5 ns

A latency is taken at the rising transition of the clock pin, which is the
active edge of every flop and memory of the kit and the closing edge of a
lockup latch, so the inverter in front of the falling-edge capture flops
counts in the spread. Delays run from the arrival at the port itself, which
leaves out the outside driver. Spread and skew compare late arrivals with
late ones and early with early, and report the worse of the two, so that the
5% derates between launch and capture stay in the slack. Insertion uses late
arrivals. The partition pin has no timing node, so its arrival is taken at
the nearest leaf load, which counts the pin's own wire into the partition's
insertion. Every figure is reported in both modes. The clock trees and
capture paths are the same in both, so the `scan` figures repeat the
functional ones at each corner.

.. list-table::
   :header-rows: 1

   * - command
     - runs
   * - `bash scripts/flat_timing.sh`
     - the views that sign-off writes under `build/signoff/tic_top` and
       `build/signoff/tic_quad`
   * - `TOP_SIGNOFF=A QUAD_SIGNOFF=B bash scripts/flat_timing.sh`
     - other views, each folder holding `layout/final.v` and
       `parasitics/CORNER.spef`
   * - `bash scripts/flat_timing.sh --placed 5_place --no-parasitics`
     - a trial on netlists written from `build/LEVEL/5_place.odb`, with no
       wire delay, which never passes
   * - `bash scripts/flat_timing.sh --selftest`
     - `func` at the slow corner with a spread limit of 1000 ns, which every
       lane must pass, and of 0.001 ns, which every lane must fail, and a
       session whose SPEF is missing, which must stop
   * - `MODES=func CORNERS=slow_1p08V_125C`
     - a subset of the sessions

Each session leaves `sta.log`, the worst paths in `setup.txt` and
`hold.txt`, every per-flop and per-sink figure in `figures.txt`, the
constraint warnings in `sdc.log` and, when annotation fails,
`unannotated.txt`. The default output folder is
`build/own_checks/flat_timing`.

Trial on the placed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`bash scripts/flat_timing.sh --placed 5_place --no-parasitics` ran the four
sessions in 85 s on netlists written from `build/tic_quad/5_place.odb` and
`build/tic_top/5_place.odb`. Without wires the four partitions give the
same figures, and every lane of a session the same spread.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - func slow
     - func fast
     - scan slow
     - scan fast
   * - worst setup slack
     - -22.008
     - -7.092
     - -23.190
     - -6.753
   * - worst hold slack
     - -27.147
     - -13.044
     - -28.483
     - -13.589
   * - setup, hold violating endpoints
     - 6,635, 22,027
     - 294, 21,973
     - 248, 22,690
     - 113, 22,398
   * - spread, every lane
     - 1.071
     - 0.388
     - 1.071
     - 0.388
   * - `fwd_clk` insertion
     - 4.071
     - 1.789
     - 4.071
     - 1.789
   * - `clk_core` insertion from the block pin
     - 48.923
     - 23.967
     - 48.923
     - 23.967
   * - `clk_core` insertion inside a partition
     - 7.023
     - 2.599
     - 7.023
     - 2.599
   * - `clk_core` skew across the block
     - 23.004
     - 11.875
     - 23.004
     - 11.875
   * - `clk_core` skew within a partition
     - 7.023
     - 2.599
     - 7.023
     - 2.599

These figures show only that the script runs and fails where it must. No
clock tree is built, so every clock pin of a domain hangs on its port net,
and the spread is the delay of the inverter in front of the falling-edge
flops on that unbuffered net. None of them is a figure of the design.

The partition's first clock tree was timed the same way, with its netlist
written from `build/tic_quad/6_cts.odb` and the top's from `5_place`, given
to the script as `QUAD_SIGNOFF` and `TOP_SIGNOFF` with `--no-parasitics`.
The partition's own figures are then those of a built tree without wires.
The figures of the top are not, since its clock nets are still unbuffered.

.. list-table::
   :header-rows: 1

   * - figure (ns), `func`
     - slow
     - fast
     - limit
   * - spread, worst lane
     - 0.085
     - 0.036
     - 0.350
   * - `fwd_clk` insertion
     - 0.790
     - 0.345
     - 2.7
   * - `clk_core` insertion inside a partition
     - 2.135
     - 0.816
     - 2.7
   * - `clk_core` skew within a partition
     - 0.243
     - 0.103
     - 0.5

The partition's insertion leaves 0.57 ns at the slow corner for the wires,
which the routed views must show.

`bash scripts/flat_timing.sh --selftest --placed 5_place --no-parasitics`
passes in 47 s: all 16 lanes pass at 1000 ns and fail at 0.001 ns, and the
session without SPEF stops on
`tic_top/parasitics/slow_1p08V_125C.spef is missing`.

Parasitics were read once, in a session on SPEF estimated from placement
(`estimate_parasitics -placement -spef_file`) for both levels at the slow
corner. The annotation check failed as it must. 36 drivers inside the
partitions had no parasitics, and 838 had loads without them: 608 flops
on partition output pins (the nets that the two levels share), 224 flops on
the top's output ports and 6 other drivers. Whether extracted SPEF of the two
levels joins at the partition pins is open.

The first run on extracted parasitics is run F4, below. Extracted SPEF of
the two levels joins at the partition pins there, since no driver with a
load was left without parasitics.

First full pass
---------------

In run F1 (runs/first_pass.rst) the scripts ran as follows.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift, `LEVELS=tic_quad bash scripts/scan_shift.sh 9_final`
     - routed partition
     - pass: 4 chains of 771 and 772 flops, one lockup latch, 1,028 cycles,
       23 s
   * - scan shift, `bash scripts/scan_shift.sh 5_place`
     - placed partition and top, after the stitching fix
     - pass: all 20 chains of the top, 218 s
   * - four-state reset check, `make xcheck`
     - synthesized netlists of both levels
     - pass: `dsp_valid`, `reg_ack` and `reg_rdata` known after reset
   * - floorplan check, `make check-floorplan LEVEL=tic_top` and
       `make check-floorplan-quad`
     - placed top and partition
     - pass: utilization 51.8% and 57.8%, channels of 20.16 um with no
       cells, exchange pins in the north quarters
   * - flat timing, `bash scripts/flat_timing.sh`
     - not run
     - the top was not routed, so there are no final views of it; the lane
       spread, insertion and skew across the hierarchy are therefore not
       measured yet

Static drop per rail is measured by the sign-off command's own `ir` check,
with the limit of 1.5% per level, and needs no script of the project.

Run F4
------

In run F4 (runs/closure.rst) both levels were routed, and the scripts ran
on their final views.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift, `make scan-shift`
     - `9_final` of the partition and the top
     - pass: 4 chains of the partition in 31 s, all 20 chains of the top
       (1,197 cycles) in 279 s
   * - flat timing, `make flat-timing`
     - the sign-off views of both levels, F4
     - fail, as the figures are: 14 of 16 lanes within 350 ps, quad 2 lanes
       2 and 3 at 0.464 and 0.521 ns; `clk_core` insertion 4.738 ns and skew
       1.370 ns at slow; partition insertion and skew, `fwd_clk` insertion
       within their limits; the top's setup and hold misses of sign-off

The first flat run counted 955 drivers without parasitics. Every one of them
drives no net (the tree builder's dummy loads `clkload*` and a few cells in
the partitions), so the script now counts only drivers with a load and
names the rest in a note. That change has no self-test of its own yet: the
self-test reads no parasitics.


Run F8
------

In run F8 (runs/closure.rst) the scripts ran on the final databases of both
levels and on the sign-off runs of run F8.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift, `make scan-shift`
     - `9_final` of the partition and the top
     - pass: 4 chains of the partition (1,035 cycles) in 25 s, all 20
       chains of the top (1,290 cycles) in 309 s
   * - flat timing, `make flat-timing` (output in
       build/own_checks/flat_timing_f8)
     - the sign-off parasitics of both levels, run F8
     - fail: all 16 lanes within 0.293 ns at slow and 0.112 ns at fast,
       `fwd_clk` insertion 1.108 ns, `clk_core` insertion 3.853 ns from the
       pin and 1.306 ns in a partition with 0.162 ns of skew, setup
       +0.078 ns; `clk_core` skew across the block 1.081 ns at slow
       against 0.8 ns, and 272 hold misses in `scan` at slow (273 at fast)
   * - model check, `make model-check`
     - run F8's views against flat timing on its sign-off parasitics
     - fail in 3 of 4 sessions: register port inputs up to +0.213 ns at
       slow in both modes, the top's scan inputs up to +0.295 ns at slow,
       and no arcs for `scan_in[0]` to `scan_in[15]` in the `scan` models,
       against a tolerance of 0.145 ns; the converter, frame and output
       groups pass
   * - model check self-test, `make model-check-selftest`
     - run F8's views with one arc removed, one arc shifted, and a missing
       model
     - pass: each bad model fails
   * - gate-level stand-in, `scripts/gate_sim.sh`
     - the synthesized and final netlists of both levels, run F8
     - pass: all four tests on both netlists (Gate-level simulation of the
       calibration, run F8)

Both flat timing misses are traced in runs/closure.rst (run F8 of the
top). The skew is set by the memories' designed clock lead. Of the scan
hold misses, 268 are `D` pins of scan flops, whose `SCE` the mode holds at
1 so that shift never captures `D`, and 4 are removal checks timed from the
flat mean of the test clock. Run F8's flat run set neither group aside.
From commit 810a1d3 the script sets the `D` checks aside on every scan flop
whose `SCE` the mode holds at 1, fails on any scan flop that it does not
hold, and times the referenced port delays from the register that sign-off's
own timing record names. Its self-test passes on placed databases. It has
not run on a routed top since.

Run F15
-------

In run F15 (runs/closure.rst) the scripts ran on the final databases of
both levels and on the whole sign-off run of the top (the partition's is
that of run F14's RTL).

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift, `make scan-shift`
     - `9_final` of the partition and the top
     - pass: 4 chains of the partition (1,035 cycles), all 20 chains of
       the top (1,291 cycles)
   * - flat timing, `make flat-timing`
     - the sign-off parasitics of both levels, run F15
     - pass in all four sessions: all 16 lanes within 0.293 ns at slow and
       0.112 ns at fast, `fwd_clk` insertion 1.109 ns, `clk_core` insertion
       3.879 ns from the pin and at most 1.310 ns in a partition with
       0.162 ns of skew, skew across the block 0.789 ns at slow and
       0.436 ns at fast, func setup 0.000 ns and hold +0.043 ns, and no
       miss in `scan`
   * - model check, `make model-check`
     - run F15's views against flat timing on its sign-off parasitics
     - pass in all four sessions: largest difference +0.095 ns (converter
       frame hold at slow), the register port within 0.003 ns, the scan
       ports within 0.057 ns, against a tolerance of 0.145 ns
   * - gate-level stand-in, `scripts/gate_sim.sh`
     - the final netlists of both levels, run F15
     - pass on the four calibration tests at seed 1. Of the other eight
       tests `resets` fails and `frame` timed out. In the full netlist
       Verilator's model of the kit's flop primitive does not act on an
       asserted reset, so no stand-in run shows a reset (Gate-level
       simulation of the calibration, run F15, and the cause of the
       `resets` failure)

Gate-level simulation
---------------------

The sign-off command's `gatesim` check fails the top on the tests
`calibration`, `cal_guards`, `cal_reject` and `commit_window` at every seed,
on both the synthesized and the routed netlist. The fault is in the
command's own build and not in the netlists. It writes each
`sg13g2_slgcp_1` into a flattened netlist as an `always_latch`, and the DFG
optimisation of Verilator 5.046 then evaluates that latch only on the rising
edge of `clk_core`, so the estimator's two clock gates never open. The same
netlists pass every test when the cells stay instances of a cell model, or
when the build is made with `-fno-dfg`. The sign-off command cannot be
changed here, so its `gatesim` row stays open as a `tool:` pending row, and
`scripts/gate_sim.sh` stands in for it. The command's own build passes the
other eight tests on both netlists.

The script builds the testbench (`tb/tic_tb_model.sv`, `tb/tic_tb.sv` and
`rtl/tic_pkg.sv`) in Verilator with `--binary --timing`, once on the
synthesized netlists and once on the routed ones, side by side. The top
and the partition are each read from their own netlist, and every cell
stays an instance of a cell model. The eight memories use the kit's
`RM_IHPSG13_1P_256x48_c2_bm_bist` model. Two sets of cell models can be
chosen with `MODELS`:

* `liberty` (the default): Yosys
  writes a model of every cell whose function the kit's typical Liberty
  gives (`read_liberty -ignore_miss_func`, then `write_verilog`, into the
  output folder). Flops and latches are processes, so a register takes D
  at its clock's edge and acts on its reset pin at the reset's own edge.
  The two clock gate cells have no function in Liberty (their latch is a
  statetable), so the script writes their model itself: a latch open while
  `CLK` is low, whose output gates `CLK`. The script fails if a cell that a
  netlist names has no model. The model is built on one thread with
  `--x-initial unique --x-assign unique`, and each run gets
  `+verilator+rand+reset+2 +verilator+seed+N` beside the bench's own
  `+seed=N`, so every register, memory word and uninitialised bench
  variable starts from random values; no run starts from an all-zero
  state.
* `kit`: the kit's Verilog models (`sg13g2_stdcell.v` with
  `sg13g2_udp.v`), built on four threads, as in every run up to run R1.
  They need two run-time changes, both made in the output folder and
  never in the kit. A copy of the models gives Q a delay of 100 ps, since
  Verilator evaluates the kit's sequential primitives at once and a chain
  of flops would otherwise pass a bit through every stage on one edge. A
  generated `bind` drives each delayed pin that only `$recrem` names
  (`delayed_RESET_B` of the 12 reset flops and latches) from its own
  input, since Verilator leaves those undriven. With these models a run
  takes about a thousand times longer, and Verilator misses the reset in
  the full netlist (the cause of the `resets` failure, below), so every
  run starts from its all-zero state. `PROBE=1` works only here.

Each test then runs from the project root with `+test=NAME +seed=N
+period_ns=7.2727`, by default all twelve that design.json names, at seeds
1, 2 and 3 (one seed with the kit's models). A run passes only when it
exits normally and its last testbench verdict is `BENCH PASS` with no
`BENCH FAIL` line. A crash, a timeout (`RUN_LIMIT`, 30 minutes with the
Liberty models and 150 with the kit's) or a log without a verdict is a
failure.

.. list-table::
   :header-rows: 1

   * - command
     - runs
   * - `make gate-sim`
     - the twelve tests at seeds 1 to 3 on `build/tic_top/1_synth.v` with
       `build/tic_quad/1_synth.v`, and on `build/tic_top/9_final.v` with
       `build/tic_quad/9_final.v`, four runs side by side
   * - `bash scripts/gate_sim.sh TOP_SYNTH TOP_FINAL QUAD_SYNTH QUAD_FINAL`
     - the same on other netlists
   * - `NETLISTS=final TESTS=cal_guards SEEDS="2 5"`
     - a subset, or other seeds
   * - `JOBS=N`
     - N runs side by side (4 by default); each run's verdict is written
       to a file of its own and read when all have ended, and a run that
       leaves none fails
   * - `make gate-sim-selftest`
     - `calibration` on a copy of the synthesized top in which the `GATE`
       pin of `u_estimator.u_gate_data.u_cell` is tied low, and passes only
       when the testbench reports a failure on every seed
   * - `make gate-sim-kit-resets`
     - `resets` on the synthesized netlists with the kit's models, the
       listed miss of those models (below)

The default output folder is `build/own_checks/gate_sim`
(`build/own_checks/gate_sim_selftest` for the self-test). It holds the cell
models, a build log and a model for each netlist pair, and one log and one
verdict file for each run. CI runs the twelve tests at seed 1 on the
synthesized netlists and the self-test; `make signoff` runs all three
seeds on both netlists.

Liberty models on run R1's netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script with the Liberty models ran once on run R1's netlists (which
equal run F15's), `JOBS=6`, with the default tests and seeds, output in a
scratch folder outside the repository. Both models built side by side, in
566 s (synthesized) and 495 s (final); the 72 runs then took about
11 minutes. 70 of 72 runs pass; the sum line is `gate_sim: FAIL 70 of 72
runs pass (liberty models, seeds 1 2 3)`.

.. list-table::
   :header-rows: 1

   * - test
     - synthesized netlists, seeds 1 / 2 / 3
     - final netlists, seeds 1 / 2 / 3
   * - `workload`
     - pass 1 / 1 / 1 s
     - pass 12 / 14 / 11 s
   * - `phases`
     - pass 0 / 0 / 0 s
     - pass 7 / 5 / 5 s
   * - `slip`
     - pass 1 / 2 / 2 s
     - pass 13 / 13 / 13 s
   * - `frame`
     - pass 17 / 15 / 19 s
     - pass 210 / 203 / 204 s
   * - `resets`
     - pass 4 / 5 / 6 s
     - pass 53 / 55 / 46 s
   * - `registers`
     - pass 13 / 11 s, **fail** at seed 3 (17 s)
     - pass 209 / 131 s, **fail** at seed 3 (248 s)
   * - `calibration`
     - pass 3 / 6 / 4 s
     - pass 69 / 69 / 58 s
   * - `cal_guards`
     - pass 6 / 4 / 5 s
     - pass 70 / 61 / 60 s
   * - `clock_stop`
     - pass 2 / 2 / 2 s
     - pass 28 / 33 / 27 s
   * - `core_reset_frame`
     - pass 2 / 2 / 2 s
     - pass 29 / 35 / 26 s
   * - `commit_window`
     - pass 6 / 5 / 5 s
     - pass 86 / 95 / 83 s
   * - `cal_reject`
     - pass 5 / 6 / 4 s
     - pass 57 / 56 / 64 s

The script as committed (commit e88d626) then ran once more on the same
netlists with the same options: the same 70 of 72 verdicts, the models
built in 536 s and 462 s, and every run's time within 51 s of the table's.
runs/gate_sim_r1.txt holds that run's output.

Both misses are the same testbench failure, `commits reached only 31 slot
offsets` (`commits first took effect at 31 of the 32 slots of a frame`),
with no wrong output word. The `registers` test times pairs of commits at
random, from the bench's `$urandom`, until they have taken effect at all 32
slot offsets of a frame or 96 pairs have been made; with `+seed=3` the 96
pairs reach 31. The RTL fails the same way at `+seed=3`: a Verilator build
of the RTL with the same cell and memory models and options, made by hand
for this diagnosis, fails `registers` at `+seed=3` both from random starts
(Verilator seeds 3 and 7) and from the all-zero state, and passes it at
seeds 1, 2 and 4 to 8. The miss is a weakness of the testbench's coverage
loop, which reaches every offset only for some seeds, and not a finding on
the netlists; it stays listed, and the seeds stay 1 to 3.

The same RTL build ran all twelve tests at seeds 1 to 8 from random starts
(96 runs). Besides `registers` at seed 3, `resets` fails at seeds 2 and 7,
with `reg_ack fell while reg_req was high` at 666 ns and 688 ns. The test
starts judging the register port up to 40 ns before it asserts the
resets, while `reg_req` still carries the random values of its start and
the register port holds its random initial state, so the bench judges an
output before the reset has acted. This is a second weakness of the
testbench, seen only from a random start, and it stays listed. The
netlists passed `resets` at seeds 1 to 3.

The four calibration tests, which the command's build fails, pass on both
netlists at all three seeds, and with these models `resets` passes on both
netlists, so the stand-in now shows the resets clearing the registers. The
self-test passed on run R1's synthesized netlist: `calibration` with the
data clock gate tied low fails its bench at all three seeds (5 errors at
seeds 1 and 3, the watchdog at 400 us at seed 2), `gate_sim: selftest
PASS`. The sign-off command's `gatesim`, run again on run R1's netlists
(`--only gatesim`, signoff 1.6d), still fails the four calibration tests on
both netlists and passes the other eight, so its `tool:` row stays.

The runs below, from the trial to run R1, used the kit's models, with the
four calibration tests at seed 1 unless a run says otherwise.

Trial on the synthesized and routed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first build on `build/tic_top/1_synth.v` and `build/tic_quad/1_synth.v`
with the kit's models unchanged ran `calibration` to its watchdog at 400 us
in 1,227 s (82 ns of simulated time per second). It failed with wrong output
words from 836 ns on and no `reg_ack` for any register access, which led
to the two changes above. With the changes, the model of the
synthesized netlists builds in 636 s and that of `build/tic_top/9_final.v`
and `build/tic_quad/9_final.v` in 826 s, on a loaded machine. In run F4 the script
ran `calibration` at seed 1 only. It passed on the synthesized netlists
(1,723 s) and on the routed ones (2,168 s), and the self-test passed, as
`calibration` failed with the data clock gate tied low (2,205 s). The tests
`cal_guards`, `cal_reject` and `commit_window` have not run yet.

Run F8
~~~~~~

On run F8's netlists the script ran all four tests on both netlist pairs,
at seed 1, as four calls side by side (two tests each, before the `JOBS`
option existed). Every run passed. Each model built in 781 to 803 s.

.. list-table::
   :header-rows: 1

   * - test
     - synthesized netlists
     - final netlists
   * - `calibration`
     - pass, 2,243 s
     - pass, 2,787 s
   * - `cal_guards`
     - pass, 2,009 s
     - pass, 3,244 s
   * - `cal_reject`
     - pass, 2,060 s
     - pass, 2,747 s
   * - `commit_window`
     - pass, 2,438 s
     - pass, 4,337 s

The same four tests fail in the sign-off command's `gatesim` on both
netlists of run F8, so its `tool:` row stays, with this run as its
stand-in.

Run F14
~~~~~~~

On run F14's synthesized netlists (`NETLISTS=synth JOBS=2`, seed 1) the
model built in 683 s and every test passed: `calibration` in 2,400 s,
`cal_guards` in 2,558 s, `cal_reject` in 2,839 s and `commit_window` in
4,070 s, beside the top's flow. The final netlists of run F14 have not
been simulated.

Run F15
~~~~~~~

On run F15's final netlists (`NETLISTS=final JOBS=3`, seed 1) the model
built in 820 s and every test passed: `calibration` in 3,460 s,
`cal_guards` in 3,588 s, `cal_reject` in 3,355 s and `commit_window` in
5,257 s, beside other jobs. Run F15 shares run F14's synthesized
netlists, on which the tests passed (run F14, above).

The other eight tests of the testbench then ran on the same final netlists
(`TESTS=... JOBS=2`, seed 1, output in build/own_checks/gate_sim_final_rest),
beside the rebuild of the top.

.. list-table::
   :header-rows: 1

   * - test
     - final netlists, run F15
   * - `phases`
     - pass, 266 s
   * - `workload`
     - pass, 690 s
   * - `slip`
     - pass, 797 s
   * - `resets`
     - **fail**, 14,165 errors (3,246 s)
   * - `frame`
     - **fail**, timed out at the 90 minute limit
   * - `registers`
     - not finished, stopped after 2,358 s
   * - `core_reset_frame`
     - not finished, stopped after 1,425 s
   * - `clock_stop`
     - not run

`resets` fails on every reset asserted in traffic. After `rst_core_n` falls,
`dsp_valid` stays high and the coefficients keep their values
(`dsp_valid high at once after rst_core_n`, `GAIN after rst_core_n ...
reads 00007d70, expected 00008000`). After `rst_adc_n`, `FRAME_ERRORS`
keeps its count. While `rst_reg_n` is low, `reg_ack` rises with no
request. The sign-off command's own gate-level build passes `resets` and
`frame` on both netlists of run F15, and sign-off's equivalence check
passes. `frame` runs longer than the limit at this speed (about 23 ns of
simulated time per second), and its outcome is unknown. `registers` and
`core_reset_frame` were stopped unfinished, and `clock_stop` did not
start, because the working time ran out. None of the eight has run on the
synthesized netlists. The sign-off command's `gatesim` failed the same
four calibration tests on both netlists of run F15, so its `tool:` row
stays.

Run R1 (release 1.0)
~~~~~~~~~~~~~~~~~~~~

`make signoff` of the release ran the four calibration tests on both
netlists of run R1, which equal run F15's, at seed 1 beside its other
steps. Synthesized netlists (`JOBS=2`, model built in 1,081 s):
`calibration` 2,724 s, `cal_guards` 2,852 s, `cal_reject` 2,717 s and
`commit_window` 4,344 s, all pass. Final netlists (`JOBS=4`):
`calibration` 4,012 s, `cal_guards` 4,443 s and `cal_reject` 3,906 s pass;
`commit_window` **failed**, timed out at the 90 minute limit, where run
F15 had passed it in 5,257 s. The limit is now 150 minutes; the test has
not been run again.

Cause of the `resets` failure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`PROBE=1` adds two diagnostics to the stand-in, which judge nothing:
scripts/gate_sim_cells.sv rebuilds the core reset path from nine of the
kit's cells (hold buffer, both synchronizer stages, the test-mode bypass
gates, a reset branch and a register behind it), and
scripts/gate_sim_probe.sv is bound into the bench and prints that path's
pins and states in the top's netlist at each edge of `rst_core_n`. It was
run once on run F15's final netlists (`PROBE=1 NETLISTS=final
TESTS=resets RUN_LIMIT=15m`, seed 1; the model built in 1,007 s and the
run was stopped at its 15 minute limit, after the first reset in traffic):

.. code-block:: text

   CELLS 12300 released rst_n=1 stage1=1 stage2=1 branch=1 register=1
   CELLS 12630 1 ns after assert rst_n=0 stage1=0 stage2=0 branch=0 register=0
   PROBE 656026 edge rst_core_n=0 test_mode=0 | stage1 RESET_B=0 r=1 state=1 Q=1 | stage2 Q=1 | ...
   PROBE 666526 +10.5 rst_core_n=0 test_mode=0 | stage1 RESET_B=0 r=1 state=1 Q=1 | stage2 Q=1 | ...
   PROBE 23513177 edge rst_core_n=0 test_mode=0 | stage1 RESET_B=0 r=1 state=1 Q=1 | stage2 Q=1 | ...
                    ... | dsp_valid RESET_B=1 r=0 state=1 Q=1 | port dsp_valid=1
   PROBE 23523677 +10.5 rst_core_n=0 test_mode=0 | stage1 RESET_B=0 r=1 state=1 Q=1 | stage2 Q=1 | ...

(times in ps). In the nine cells the reset clears every flop within 1 ns.
In the full netlist the first synchronizer stage sees its reset: its
`RESET_B` pin is low and the reset input `r` of the kit's primitive
`ihp_dff_r` is 1, for which the primitive's table gives 0 whatever the
clock does. Yet the primitive's state stays 1 for more than 10 ns, over
several clock edges, so the reset never reaches the second stage, the
reset branches or `dsp_valid`. The bound buffer of the stand-in is not the
cause: two builds made by hand for this diagnosis, outside the script,
gave the same states, one in which a run-time copy of the cell models
reads `RESET_B` directly in place of the delayed pin with no buffer bound,
and one of those on a single thread. In the C++ that Verilator 5.046
writes for the nine cells, the primitive's reset is a process started by
the reset's edge, and the clock's process leaves the state alone while the
reset is high. In the full netlist that edge is not acted on, for a reason
inside Verilator that has not been found. Two more builds by hand, one with
Verilator's `--x-initial-edge` and one with `-fno-dfg` (which lets the
command's own build open the clock gates), gave the same states too, so no
workaround is known.
`make gate-sim-kit-resets` ran it again on run R1's synthesized netlists,
after the release: the model built in 772 s and `resets` failed with
14,165 errors in 2,718 s, as on run F15's final netlists.
The failure is a weakness of the stand-in with the kit's models, not a
finding on the netlist, and stays listed (`make gate-sim-kit-resets`): with
those models the stand-in does not show that a reset clears the registers.
Every run with them, the four calibration tests included, starts instead
from Verilator's initial state, every flop at 0, which is the reset state
of every flop with a reset pin; the probe shows the first stage holding 1
through the reset at the start of `resets` too. The stand-in's default
models, written from the kit's Liberty, do not use the kit's primitives:
with them `resets` passes on both netlists from random starts (Liberty
models on run R1's netlists, above). Outside
the stand-in, the four-state check (`make xcheck`, Icarus with the same
cell models, synthesized netlists) finds `dsp_valid`, `reg_ack` and
`reg_rdata` known after the reset, and it passed in run R1; it asserts the
reset only once, from the unknown state.

Stricter antenna check
----------------------

`scripts/antenna_strict.sh` (`make antenna-strict`) runs the kit's antenna
deck, made stricter, on the top's merged layout (`build/tic_top/9_final.gds`,
partitions and memories included). The kit's deck decides once for each net
whether more than 0.16 um2 of diffusion joins a gate, over the whole metal
stack, so a driver that only a higher metal joins protects the gate on
every lower layer as well. The sign-off command's antenna check does not
look at this case. The script writes a run-time copy of the deck into its
output folder, never into the kit, with three changes, each of which it
checks: the diode flag is always 0, and each layer's net evaluation takes
the diffusion joined up to that layer and gives a ratio of 0 only where
more than 0.16 um2 is joined. Every rule keeps its limit (cumulative metal
200, cumulative via 20). The script fails on a deck that does not reach
its last rule, on an unreadable report, and after 120 minutes
(`RUN_LIMIT`). It lists each marked gate shape with its worst cumulative
metal ratio in `gates.txt`. Until run R1 it failed on any marker. The
sign-off command's closing notes for this kit, which give the same
stricter copy of the deck, say that a cumulative metal ratio up to 220
against the limit of 200 may stand there. Since then a gate shape whose
only markers are cumulative metal markers (Ant.b) at 220 or less
(`TOLERATED`) is listed as tolerated, and every other marker fails the
check. Read that way, run R1's report still fails on 16 of its 26 gate
shapes (8 gate inputs, ratios 220.7 to 268.5), and run A1's on all 6; the
script's report reader, taken out of the script, was run again on both
reports for this, without the deck.

Run R1
~~~~~~

On run R1's top (which equals run F15's) the check fails, in 1,067 s:
120 markers (Ant.b_Metal3 16, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1
and Ant.b_TopMetal2 26 each) on 26 gate shapes, the two halves of 13 gate
inputs, with cumulative metal ratios from 200.9 to 268.5 against 200. The
gates were found from the shapes' places in run R1's databases, by an
OpenROAD query made by hand for this diagnosis (a partition's gate from its
own database, at the shape's place less the partition's origin).

.. list-table::
   :header-rows: 1

   * - ratio
     - gate input
     - net
   * - 268.5
     - top hold buffer `hold8510/A` (`sg13g2_dlygate4sd3_1`)
     - driven by `u_quad3/xe_out[26]`
   * - 254.0
     - quad 3, hold buffer `hold5461/A`
     - partition input `xe_in[16]`
   * - 244.3
     - top register `raw_retimed[89]/D`
     - driven by `u_quad1/raw_data[41]`
   * - 244.0
     - top register `raw_retimed[42]/D`
     - driven by `u_quad0/raw_data[42]`
   * - 237.8
     - quad 1, hold buffer `hold5534/A`
     - partition input `xw_in[20]`
   * - 228.5
     - inside memory `u_estimator.u_memory_b1`, 33 um from its `A_CLK`
       and `A_BIST_MEN` pins
     - not found
   * - 221.4
     - quad 3, hold buffer `hold5476/A`
     - partition input `xe_in[24]`
   * - 220.7
     - quad 2, hold buffer `hold5449/A`
     - partition input `xe_in[31]`
   * - 215.9
     - quad 3, hold buffer `hold5444/A`
     - partition input `xe_in[18]`
   * - 207.9
     - quad 2, input buffer `input2503/A` (`sg13g2_buf_2`)
     - partition input `scan_in[0]`
   * - 205.3
     - quad 3, hold buffer `hold5433/A`
     - partition input `xe_in[20]`
   * - 201.1
     - inside memory `u_estimator.u_memory_b1`, 43 um from its `A_ADDR[6]`
       pin
     - not found
   * - 200.9
     - top hold buffer `hold8375/A`
     - driven by the top register `u_estimator.memory_address[2]`

Cause. Every net but the last crosses a partition's or a memory's edge.
The partition's abstract (flow/abstract.tcl) gives each output pin the
diffusion area of its driver and each input pin the gate area behind it,
both on the pin's own layer, Metal2. Inside the partition the driver may
reach that pin only through Metal3 or higher, and the metal between an
input pin and its gates is not in the abstract at all. The top's antenna
check and repair in the flow therefore took the nets out of partition
outputs for protected by their driver, and counted only the top's metal
on the nets into partition inputs. Most of the gates are the small inputs
of hold buffers (`sg13g2_dlygate4sd3_1`), so a few hundred um of Metal3 is
enough. The last net, inside the top, is within 1 of the limit.

OpenROAD's `check_antennas -net NET -verbose` on run R1's final database,
run by hand on four of the nets, shows the cause. At `hold8510/A` it reads a
cumulative Metal3 ratio of 263.15, and at `raw_retimed[89]/D` 234.62, each
against a required ratio of 14,136, the limit with a diode, because the
partition's output pin counts as diffusion. At quad 3's `xe_in[16]` it
reads at most 141.63 on the top's metal below Metal5 against 200, where
the stricter deck, which also sees the metal inside the partition, reads
254.0. At `hold8375/A`, a net inside the top, it joins the driver's diffusion
only from Metal4 on, as the stricter deck does, and reads 197.00 at
Metal3 against 200, where the deck reads 200.9: the two measure the same
metal slightly differently, and the flow's repair after detailed routing
keeps no margin.

Trial of an antenna diode stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial run A1, a stage outside the flow (not committed), put an `sg13g2_antennanp`
on each of the 13 nets on run R1's fix-stage database, beside the gate where
it is the top's and just outside the edge beside the pin where it is a
partition's or a memory's (for the two gates inside the memory, on
`A_CLK`, `A_BIST_MEN` and `A_ADDR[6]`). It legalized only the diodes (all
within 37 um of their targets) and routed again the 14 nets and, as the
fix stage does, the 74 nets of the kept clock rules. The router ended with
no violation, and the stage's timing was unchanged (setup 0.000 ns, hold
+0.043 ns). The final stage, sign-off's extraction and the views followed.
The result was not taken into the flow:

* The stricter check on run A1 fails on 3 gate inputs (6 shapes, 909 s): the
  gate inside the memory at 228.5 and quad 2's `xe_in[31]` at 220.4 stay,
  and the top hold buffer `hold8512/A`, driven by `u_quad3/xe_out[8]`, is
  new at 275.8, on a net that the router changed round the new wires.
  Ten inputs are clean.
* Flat timing (func) on sign-off's extraction of run A1's final
  database reads `clk_core` skew across the block at 0.802 ns at slow,
  over the limit of 0.8 ns (0.789 ns in run R1), and 0.447 ns at fast,
  with the insertion from the pin at 3.888 ns (3.879 ns in run R1): the
  kept clock rules' nets came out of the new route 9 ps slower. The top's
  timing models moved by as much.
* A second trial (run A2, the stage only) that kept those nets' wires in place ended with hold
  misses of up to -0.047 ns (`reg_rdata`), as the fix stage's notes
  predict for detailed routing over a routed database.

This is an open item. A fix at the cause would give the partition's pins
their real antenna data (no diffusion for an output whose driver joins
above the pin's layer, and the metal behind an input pin), so that the
top's own repair at global and detailed routing sees these nets and adds
diodes or layer hops there, with the top's clock balanced in the same run.
That needs the top's whole flow again and has not been run.

Run F16: diodes at the edges before global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's closing notes for this kit give a remedy for a
hardened block's abstract without antenna values: an `sg13g2_antennanp`
beside each of the block's inputs and beside each gate that the block
drives, placed before global routing. `flow/edge_diodes.tcl` does this in
the top's global-route stage when make is given `EDGE_DIODES=1` (plan,
partition abstract). Run F16 is run R1's tree database (`6_cts`) taken
through global and detailed routing with it. Its figures are from a
working copy whose global-route stage placed the diodes unconditionally;
the committed script differs from the one that ran only in one comment,
which said 11 in place of 10 gate inputs.

* The stage placed 1,365 diodes: 1,277 at the partitions (their signal
  inputs and the top gates that their outputs drive) and 88 at the
  memories' address, enable and write pins. It left out 16 clock pins and
  the 116 converter inputs, each of which its own pin buffer drives from
  the row under the partition. With every other cell locked the diodes
  moved 27.1 um on average and 119.0 um at most from their targets.
* Global routing ended at setup -0.245 ns and hold -0.041 ns (run R1:
  -0.484 and -0.183 ns) in 1,971 s. Detailed routing took 7,217 s (run R1:
  4,609 s) and ended with 10 router violations (run R1: 12).
* The final stage, run by hand outside make on the detailed-route database
  (`8_route`), gave a merged layout for the stricter check before any ECO
  (1,268 s). 8 gate inputs stand over 200:

  * 391.4 at the top's clock delay cell `clock_delay149/A`, on the top's
    clock net `clock_gate1_fan0_fan1_net`. The flow's own check after
    detailed routing reports the same net at 390.72 (`8_antennas.rpt`), so
    it is one of the two nets that the route stage leaves to the ECO
    stages' antenna repair, as in run R1.
  * 283.9 at quad 3's hold buffer `hold5491/A` behind `xe_in[19]`, a net of
    the wrap link from quad 0. Its diode stands 17 um from the pin, but the
    router joined it to the net only on Metal5, and the partition's own
    Metal3 and Metal4 behind the pin then stand unprotected (ratios 106.1
    and 166.5).
  * 6 at 200.1 to 219.8, which the check tolerates, one of them inside
    memory `u_memory_b1`.

  Run R1's final top had 13 gate inputs over 200, 8 of them over 220.
* The diodes near the pins therefore do not, alone, protect a gate inside a
  partition: where the router joins a diode decides the layer from which it
  counts. The fix at the cause stays what the record above gives, the
  partition's real antenna values in its abstract, so that the router's
  own repair sees these nets.
* The run was stopped in the first ECO stage (`8_eco_func`), so no final
  layout, sign-off or flat timing exists for it. `EDGE_DIODES` stays 0, and
  the committed views and sign-off records remain run F15's.
