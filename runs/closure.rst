Closure runs
============

Run F3 takes both levels through the flow again after the first full pass
(runs/first_pass.rst), with the floorplan and flow changes that the pass
called for. The partition was built with the flow of commit 773e45c and the
top with that flow and one later change to the register strip (commit
named in runs/runs.rst). Every figure below comes from the run named with
it. The top's trials were placed or global-routed only, with the partition's
views of run F2, and they decided the changes. None of them is a result.

Top floorplan
-------------

In run F1 the memories A stood in a row above a 66 um channel. The row
closed Metal1 to Metal4 over most of the band above the partitions, and the
read and write buses of four memories crossed the die to the estimator. The
memories now stand in one column at the east edge in facing pairs (plan,
Memory placement). Global routing of the placed top, 15 rounds against
congestion and the same layer settings in each trial:

.. list-table::
   :header-rows: 1

   * - placed top
     - overflow
   * - run F1, memory row above a 66 um channel
     - 7,147
   * - memory column
     - 2,037
   * - and the `clk_reg` registers fixed in the west strip before global
       placement, partition keep-out of one row
     - 198

The remaining overflow of the second trial was in the strip west of the
partitions. The `clk_reg` registers had been moved there after global
placement, which left their tie cells 1 mm away at the top of the die, so
their nets crossed quad 0 where no upright layer is free. Fixing the
registers before global placement removed it.

After the clock tree the overflow rose again in the memory column, where no
upright layer crosses a memory and the estimator's logic was packed beside
and between the memories:

.. list-table::
   :header-rows: 1

   * - after the clock tree and hold repair
     - hold buffers
     - overflow
   * - run F1
     - 3,393
     - 76,889
   * - memory column, buffers 400 um apart
     - 858
     - 898
   * - and buffers 250 um apart, output registers fixed over their pins,
       hold exceptions left out of the flow's constraints
     - 1,426
     - 8,010
   * - run F3: buffers 400 um apart, placement density 0.56, memory tie
       cells shared in eights
     - 1,189
     - 666

The number of hold buffers after the tree did not follow the buffer
distance. Trials of the tree alone on one placement gave 64, 234 and 858
buffers at 150, 250 and 400 um, and the same 400 um on the next placement
gave 333. The top's latest register arrived at 5.70, 5.16 and 4.98 ns in the
first three, so the flow keeps 400 um.

A trial that fixed each memory's read registers in the gap of its pair, and
kept the rest of the gap empty, pushed the estimator's read multiplexer out
of the column. Its chain of four gates then spanned the column, and setup
after placement fell to -2.94 ns (`u_estimator.tag_select` to
`u_estimator.travel_word`). The gaps stay open.

Partition, run F3
-----------------

Two flow changes came from the partition's run F2 misses:

* Repair no longer uses `sg13g2_buf_1`. The register read path of F2 went
  through two fanout buffers of that size driving 51 and 82 fF at 0.5 ns
  each, which timing repair left in place.
* The flow's copy of the constraints leaves out the hold exceptions of the
  crossings. In scan every clock pin carries `test_clk`, so those paths have
  a real hold check, which F2 missed by 0.144 ns at the `ready`
  synchronizer because the flow repaired hold in `func` only.

.. list-table:: Partition sign-off, runs F2 and F3
   :header-rows: 1

   * - figure
     - F2
     - F3
   * - verdict
     - OPEN, 25 passed
     - FAIL, 24 passed, electrical failed, slack and record open
   * - setup, slow corner (ns)
     - -0.190, `cfg_sel` to `u_registers.lane_rdata[5]`, 7 endpoints
     - -0.265, `u_capture.fall_data[21]` to `storage[658]`, 12 endpoints
   * - output setup (ns)
     - -0.116, `xe_out[3]`
     - -0.140, `cfg_rdata[8]`, 8 endpoints
   * - hold in `scan`, fast corner (ns)
     - -0.144, `ready` synchronizer
     - -0.038, `xe_in[24]` to a Farrow tap register, 15 endpoints
   * - slew over the limit
     - none
     - 2.635 ns against 2.507 ns at `buffer_word[4]/D`, 2 pins
   * - gate-level simulation
     - `commit_window` failed at seed 3
     - passes at every seed
   * - power at the workload (mW)
     - 48.2
     - 48.8
   * - cell area (um2)
     - 490,120
     - 497,970

The register read path and the `ready` synchronizer pass in F3. The worst
setup path moved to the half-cycle path from the falling-edge capture
register into the elastic buffer, which F2 met. The flow's own report on
its extracted parasitics read -0.066 ns there, so sign-off's extraction is
0.2 ns more pessimistic than the flow's on this path. Gate-level simulation
passes after the testbench fix for `commit_window` (the write that meets the
fall of CAL_BUSY may be dropped or performed; interface specification,
Where requests meet). The verdict is FAIL and not OPEN only because the slew
miss is new and had no pending row during the run.

Partition, run F4
-----------------

Three more flow changes came from run F3:

* Timing repair after the tree and at global routing works to a setup
  margin of 0.2 ns in the partition, the gap between the flow's
  global-route estimate (-0.05 ns) and sign-off (-0.265 ns) on F3's worst
  path.
* Hold repair keeps a margin of 0.08 ns in the partition, since 0.03 ns left
  scan hold 0.038 ns short at sign-off.
* Electrical repair keeps a margin of 20% on slew and capacitance, since
  sign-off read 2.635 ns of slew where the flow's estimate had met 2.507 ns.

.. list-table:: Partition sign-off, runs F3 and F4
   :header-rows: 1

   * - figure
     - F3
     - F4
   * - setup, slow corner (ns)
     - -0.265, 12 endpoints
     - -0.013, `g_trim[2].u_trim.upper_carry[0]` to `xe_out[17]`, 1 endpoint
   * - output setup (ns)
     - -0.140, 8 endpoints
     - -0.037, `xe_out[3]`, 2 endpoints
   * - hold in `scan`, fast corner (ns)
     - -0.038, 15 endpoints
     - -0.013, `xe_in[11]` to a Farrow tap register, 2 endpoints
   * - slew over the limit
     - 2 pins
     - none
   * - flow's own report on its extraction, setup and hold (ns)
     - -0.066 and +0.052
     - +0.118 and +0.088
   * - power at the workload (mW)
     - 48.8
     - 48.9
   * - cell area (um2)
     - 497,970
     - 500,990

Every other check passed in F4, drc and lvs among them. The verdict was
FAIL only because the electrical row of `signoff/pending` still stood
although nothing under it failed, and the row is removed. The two
remaining setup misses lie on the exchange outputs at the partition's
north-west corner, where `xe_out[3]` drives 176 fF from a `sg13g2_sdfrbpq_1`
and the carry chain of the trim of lane 2 ends in a `sg13g2_nand3b_1`
driving 91 fF. The scan hold miss is on an exchange input. In `scan` the
port budgets count from the mean arrival of `test_clk`, which reaches the
forwarded-clock registers too, so the reference differs from the
functional one that the flow repairs against.

Top, run F4
-----------

The top of run F4 was built with the flow of commit d1a5553 on the
partition of run F4. Global routing left 571 of overflow after the tree,
433 of it on Metal4 beside and between the memories.

.. list-table:: Top stages, run F4
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup WNS -0.10 ns, TNS -0.68 ns; 1,096 memory tie cells shared
   * - clock tree and repair (31 s)
     - setup +0.027 ns, hold +0.022 ns, 1,069 hold buffers
   * - global route and repair
     - overflow 571 (Metal4 433, Metal5 87, Metal3 50); hold before repair
       -0.641 ns at the memories' data inputs, then 133 hold buffers;
       setup -0.744 ns (`u_estimator.sum[19]`), hold -0.132 ns
   * - detailed route, ten passes
     - 15,024 violations after the first pass, 1,424 after the last
       (1,208 shorts, 212 Metal spacing, 4 cut spacing)
   * - antenna repair after detailed routing
     - stopped: 5 of the diodes for 463 nets could not be legalized, and the
       stage wrote no database

The violations after detailed routing sit in the memory column, where the
read registers' nets (`u_estimator.read_word`) meet the memories' own Metal5
straps at a 20.16 um pitch and the Metal4 stripes in the gaps, and a few at
the converter pins under quads 2 and 3. The route was run again with no
antenna repair (`antenna_rounds 0`), by the route and final stage scripts
on the stage databases already built, since only that setting changed. It
repeated the first pass exactly (15,024 violations after the first pass,
1,424 after the last) and took 1,814 s.

The final stage then stopped in the stream merge, because four cells of the
memory's own GDS (`RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB` and three more) are
empty in the kit's file and the merge counted every empty cell as an error.
The merge now allows cells that are empty in the view that brings them. The
flow's report on its own extraction gave setup -1.562 ns and hold
-0.225 ns. (The picture of the top in runs/ is now that of run F6.)

Flat timing of run F4
~~~~~~~~~~~~~~~~~~~~~

`make flat-timing` read the top's and the partitions' netlists and
parasitics from the two sign-off runs of F4. The per-lane spread of data
minus `fwd_clk` arrival at the capture flops, in ns, at both corners in
`func`:

.. list-table::
   :header-rows: 1

   * - lane
     - quad 0
     - quad 1
     - quad 2
     - quad 3
   * - 0
     - 0.253 / 0.100
     - 0.253 / 0.100
     - 0.292 / 0.116
     - 0.252 / 0.099
   * - 1
     - 0.255 / 0.100
     - 0.255 / 0.100
     - 0.331 / 0.126
     - 0.237 / 0.091
   * - 2
     - 0.261 / 0.099
     - 0.261 / 0.099
     - **0.464** / 0.173
     - 0.261 / 0.099
   * - 3
     - 0.276 / 0.108
     - 0.256 / 0.102
     - **0.521** / 0.195
     - 0.276 / 0.108

The figures are slow / fast against the limit of 0.350 ns. Lanes 2 and 3
of quad 2 miss at the slow corner. The row under quad 2 holds 43 wire
repeaters and 10 of the clock's delay buffers, and only 6 of that quad's
30 converter pin buffers stand in it, so the others were legalized away
from their pins. The pin buffers
must be fixed at their pins before repair, or the row kept for them.

.. list-table:: Clock figures of the flat view, run F4
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - `fwd_clk` insertion to the capture flops
     - 2.7 ns
     - 1.008 ns
     - 0.438 ns
   * - `clk_core` insertion from the block pin
     - 4.6 ns
     - **4.738 ns**
     - 2.191 ns
   * - `clk_core` insertion inside a partition
     - 2.7 ns
     - 1.422 ns
     - 0.655 ns
   * - `clk_core` skew across the block
     - 0.8 ns
     - **1.370 ns**
     - **0.807 ns**
   * - `clk_core` skew inside a partition
     - 0.5 ns
     - 0.217 ns
     - 0.116 ns

The flat view also repeats the setup and hold misses of the top's sign-off
below. In the first flat run 955 drivers had no parasitics. All of them
drive no net (the tree builder's dummy loads `clkload*` and a few cells in
the partitions), so the script now counts only drivers with a load and
names the others in a note.

Sign-off of the top, run F4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

`signoff run signoff/tic_top.toml` ran once on the top of run F4, the first
whole run at this level. Many checks failed only because their
`signoff/pending` rows from run F1 still stood although nothing under them
failed (structure, placement, equiv, parasitics, grid, corners, constrained,
exceptions, sdc, macros, power, ir, rtl), and those rows are removed. The
real misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing, lvs
     - 974 Metal4 and 353 Metal5 shorts, 221 spacing violations, 447 shorts
       to the supply; lvs 2 shorts, one VDD to VSS
     - the router's 1,424 violations, in the memory column and under quad 2
   * - drc
     - 104 markers of the kit's deck: M5.b 46, M4.b 41, M4.e 14, M2.b 3
     - the same router violations; the deck took 3,543 s
   * - antenna
     - 463 nets, ratio up to 598.58 against 200
     - no antenna repair at the top
   * - slack
     - setup -2.407 ns (`u_estimator.tag_select` to `u_estimator.travel_word`,
       46 endpoints), hold -0.315 ns into the memories' `A_DIN` (141); in
       scan, output hold -2.268 ns at `reg_rdata`, removal -0.410 ns at
       `u_core_reset_sync`, setup -0.444 ns at the converter inputs of quad 2
     - the estimator's read multiplexer spans the memory column, the gated
       memory tree is early against the write data, and the `clk_reg` tree
       arrives 3.2 ns before `test_clk`'s mean in scan
   * - clocks
     - port register skew 0.726 ns (`dsp_data`), 3.229 ns in scan
       (`clk_reg` registers), clock slew 241 ps at six read registers
     - the delay chains of the tree and the short `clk_reg` tree
   * - electrical
     - slew at 71 pins up to 3.991 ns, capacitance at 27 pins up to 569.7 fF
       (`u_estimator.read_word`), fanout 27 at 3 pins
     - long read register nets across the column, repairs that the
       congested routing undid
   * - crossings
     - one reset crossing without an entry, `reset_branch[0]` into the
       register port's `core_up` synchronizer
     - a deliberate crossing that the configuration did not list; the entry
       was added after the run, and `--only crossings` then passed
   * - gatesim
     - calibration, cal_guards, cal_reject and commit_window hang on both
       netlists at every seed
     - the sign-off command's own gate-level build, a `tool:` row (below)

The gate-level failure was traced to the sign-off command. It writes each
`sg13g2_slgcp_1` into the flattened netlist as an inline latch, and the
simulator's optimisation then evaluates the latch only on the rising edge
of `clk_core`. The estimator's two clock gates never open, the estimator
waits in its check state for 31,041 cycles, and STATUS keeps CAL_BUSY. The
same netlists passed all four tests in a build that kept the cells as
instances of a cell model, and in one with that optimisation off. The
design and the testbench are unchanged, and the row stays open as a
`tool:` row.

The verdict was SIGNOFF FAIL, with 7 checks passed. Every check that
failed did so on a stale row only, and every real miss was on the pending
list. Static drop passed at 0.192% (2.3 mV) against 1.5%, and power at the
workload was 228.2 mW at the typical corner, partitions included. The
partition check `levels` stays open until the partition passes a whole
run.

Run F5: partition registers at their pins, ECO stage, estimator read pipeline
-----------------------------------------------------------------------------

Partition. The five misses of run F4 sat on the exchange ports. The
output register of each bit of lanes 1 and 2 feeds both links, so it stood
between the two north corners with a long wire on one side. The flow now
clones those 29 registers (the east port takes the clone), and fixes the
rising and falling capture flops over their converter pins before global
placement. A first try also fixed every link register at its corner. That
put up to 1.1 ns of wire in front of the registers (global-route setup
-1.103 ns at `xe_out[40]`) and overflowed the north edge by 316, so the
placer keeps them free. In the next try the original register's net kept
the name of the east port that it had lost. The written netlist read that
name as the port's bit, and scan chains 1 and 2 shifted only unknowns. The
net is now named after its west port, and all four chains shift.

ECO. `flow/eco.tcl` repairs the routed database once for each mode and
routes the touched nets again. On the F4 partition, functional mode added
one buffer and routed with 0 violations. On the first F5 try, functional
mode found nothing to repair (flow setup +0.227 ns), and scan mode added or
resized 11 cells, which raised scan hold from 0.031 to 0.081 ns. The
partition of run F5 is being rebuilt with the net fix, and its sign-off has
not run yet.

Top trial T7 (stage scripts at four threads, partition views of run F4).
The estimator's read word now travels one memory pair a cycle, and the
outline stays at the frozen size (the script had derived 3490.56 x
1398.60 um from the grown cells).

.. list-table::
   :header-rows: 1

   * - figure
     - run F4
     - trial T7
   * - top cells after synthesis, with buffers
     - 13,510
     - 14,254
   * - utilization at the start of placement (floorplan check)
     - within 2 points of 52% (check passed)
     - 55.2%
   * - setup after placement, slow corner
     - -0.33 ns
     - -0.06 ns
   * - worst setup after the tree
     - -2.05 ns on the read multiplexer
     - -1.486 ns, one endpoint, the enable of `u_gate_capture`
   * - converter pin buffers at their pins
     - 6 of 30 under quad 2
     - 116 of 116, fixed
   * - global-route overflow before antenna repair
     - 571 (after the tree and hold repair)
     - 312
   * - antenna repair at global routing
     - none
     - 402 diodes and 234 jumpers

The read path of the estimator no longer limits the top: after the tree the
next endpoint has +0.01 ns. The one miss left is the enable of the capture
clock gate, which is clocked at the root of its branch and launched from a
register at the end of the tree. That is the clock structure's problem, and
it stays with the designed tree. The incremental reroute after the antenna
repair had not ended after an hour, and the trial stopped at global
routing.

Runs C1 to C4: memory column grid and gap width
-----------------------------------------------

Run F4's detailed routing left its shorts and spacing violations in the
memory column, where the memories' Metal5 straps (2.6 um every 20.16 um over
each whole memory) and the core's Metal4 stripes crossed the gaps' pin-access
strips. The grid now gives each memory four Metal5 pairs only across its
supply pins, 28 um apart, sized for 7.1 mA a memory (its largest read and
write energy, 68.08 pJ at 1.32 V, every cycle of 137.5 MHz). The halo on the
pin side keeps the core's stripes out of the gap's pin strip. The gaps grew
from 60 to 72 um, because the wires leaving a gap westward took 88% of its
horizontal tracks after placement at 60 um.

Runs C1 to C4 start from one netlist of the current RTL on the frozen
outline, at four threads, and are judged at the first global route with 15
rounds. The column figure is summed from the congestion report.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - gap
     - chain registers
     - overflow Metal2 / 3 / 4 / 5
     - total
     - in the column (horizontal / vertical)
   * - C1
     - old
     - 60 um
     - placed freely
     - 0 / 18 / 251 / 43
     - 312
     - 297 (58 / 239)
   * - C2
     - new
     - 60 um
     - placed freely
     - 1 / 13 / 242 / 11
     - 267
     - 254 (24 / 230)
   * - C3
     - new
     - 72 um
     - placed freely
     - 0 / 2 / 56 / 4
     - 62
     - 40 (6 / 34)
   * - C4, trial
     - new
     - 72 um
     - fixed west of the column
     - 2 / 0 / 23 / 0
     - 25
     - 1

The flow of this commit is that of run C3. `check_power_grid` passes for
both nets, every memory supply pin shape meets a Via4 (208 on VSS!, 112 on
VDD!, 96 on VDDARRAY! a memory), sign-off's `macros` and `grid` checks pass
on the grid stage, and the floorplan check passes at 55.2%. Run C4's
placement of the chain registers is not in the flow yet. The global-route
stage with its repair and antenna repair was not finished in these runs
(its incremental reroute ran over 20 minutes after about 500 diodes), and
no detailed routing, drc or lvs has run on the new grid.

Run F5, partition: sign-off pass
--------------------------------

The partition of run F5 was built by make with the net fix above and with
parasitics for each corner in the ECO and final stages (flow of commit
9475969). The flow's single nominal extraction had read 0.155 ns of setup
that sign-off did not see (run F4). Each corner now gets the extraction
scaled as sign-off scales its own (capacitance 1.12 times nominal at slow,
0.88 at fast).

.. list-table::
   :header-rows: 1

   * - figure
     - run F4
     - run F5
   * - flow setup after detailed routing, slow
     - +0.204 ns (nominal parasitics, first F5 try)
     - -0.016 ns (slow parasitics)
   * - ECO in functional mode
     - 
     - 8 cells added or resized, 42 nets rerouted, 0 violations
   * - ECO in scan mode
     - 
     - 14 cells added or resized, 28 nets rerouted, 0 violations
   * - flow setup / hold at the final stage
     - 
     - +0.136 / +0.101 ns
   * - sign-off setup / hold
     - -0.037 / -0.013 ns (five endpoints)
     - +0.106 / +0.075 ns
   * - sign-off verdict
     - FAIL (slack)
     - SIGNOFF PASS, 28 checks passed (runs/signoff_tic_quad_f5.txt)

The run was recorded with `--record` (runs/signoff.csv). The partition's
views of this run are committed under views/.

Trial T8 and run F5 of the top: strip order and antennas
--------------------------------------------------------

Trial T8 (stage scripts at four threads, run F4's partition views) took
the flow with the memory grid of runs C1 to C4, the chain registers fixed
west of the column, and the clock trunk's wide rule kept. Its first global
route overflowed by 54, 45 of it on Metal4 in the west strip and over
quad 0, and antenna repair stopped on congestion again. The strip's
`clk_reg` registers had been placed in name order, one every other row,
while their ports run in another order along the west edge. The wires between
pins, port buffers and registers ran up to 300 um along the 30 um strip,
and the global router took some of them over the partition. With each
register level with its port the overflow was 0.

.. list-table::
   :header-rows: 1

   * - figure
     - trial T7
     - trial T8, name order
     - trial T8, port order
     - run F5 top (make)
   * - overflow after the first global route
     - 312
     - 54
     - 0
     - 0
   * - antenna repair at global routing
     - stopped on congestion (GRT-0232)
     - not finished after 20 minutes
     - 0 violations left, 209 s
     - 0 violations left
   * - jumpers, diodes (first round)
     - 234, 402
     - 171, 466
     - 172, 448
     - 158, 286
   * - setup / hold at global routing
     - 
     - 
     - -0.260 / -0.029 ns
     - -0.357 / -0.027 ns

Run F5 of the top reads the partition views of run F5, whose pins now
carry antenna areas. Its worst setup at global routing is an adder in the
estimator's transform (`u_dft.real_high[15]`, five endpoints under zero),
and its hold misses are scan inputs of the estimator's pack registers at
fast (-0.03 ns, inside the repair margin), which the ECO stages repair.


Run F5 of the top: routed, ECO and sign-off
-------------------------------------------

Run F5 of the top was built by make (flow of commit 28377eb) on the
partition views of run F5. Global routing had no overflow, and antenna
repair ended with none left, but without routes (EST-0005); the stage then
routed again around the diodes, with 51 congestion entries and 254 nets
over the antenna ratio by the global router's count. Detailed routing took
64 passes and three antenna rounds (3,830 s): 257, then 20, then 5 nets,
with 422, 44 and a few diodes, and ended with 5 Metal5 shorts, three of
them to VDD over the memory column, and no antenna violation. The
functional ECO added or resized 347 cells and rerouted 777 nets with 0
router violations. The scan ECO added 150 hold buffers on the register
port's paths and stopped at its incremental global route on congestion
(GRT-0232), so the stage `8_eco` and the final stage of this run were not
built by make.

Sign-off ran on two final databases written by the final stage's script
outside make: the routed database before any ECO (a whole run, still in
its `drc` check when this record was written), and the database after the
functional ECO (`--only slack,clocks,electrical`).

.. list-table::
   :header-rows: 1

   * - check
     - run F4
     - run F5, routed
     - run F5, after the functional ECO
   * - routing
     - 1,424 router violations, 974 + 353 shorts
     - passes
     - not run
   * - antenna
     - 463 nets, ratio up to 598.58
     - passes
     - not run
   * - lvs
     - 2 shorts
     - every comparison passes; the partition inside is not shown clean
       in that run's folder
     - not run
   * - setup, slow corner
     - -2.407 ns, 46 endpoints
     - -1.091 ns, 40 endpoints (`u_estimator.u_memory_a0.enable`)
     - -0.081 ns, 4 endpoints (`u_dft.real_weight`)
   * - recovery, slow corner
     - 
     - 
     - -0.346 ns, 11 endpoints (`quad_reset_pipe[0]` to the estimator)
   * - hold, fast corner
     - -0.315 ns, 141 endpoints
     - -0.112 ns, 70 endpoints
     - -0.090 ns, 2 endpoints
   * - scan: removal / input hold, slow corner
     - -0.410 / -2.268 ns (output hold)
     - -2.094 / -1.504 ns
     - -2.142 / -1.551 ns
   * - `clk_core` port register skew, slow corner
     - 0.726 ns against 0.5 ns
     - passes
     - passes
   * - scan: `clk_reg` registers from `test_clk`'s mean
     - 3.229 ns early
     - 1.974 ns late
     - 2.025 ns late
   * - clock pin slew, typical
     - 241 ps at 6 pins
     - 216 ps at 24 pins
     - 215 ps at 23 pins (`pair_word`)
   * - electrical, slow corner
     - slew 71 pins, capacitance 27, fanout 3
     - slew 35, capacitance 22, fanout 1 (48)
     - slew 15 (4.323 ns at a diode), capacitance 2, fanout 1 (48)
   * - parasitics
     - passes
     - 360 nets without full parasitics
     - not run
   * - grid
     - passes
     - 1,000 supply pins on no net
     - not run

Two faults of the flow showed only at sign-off and are fixed at their
cause (commit 6b9a4ec), checked at the clock-tree stage of trial T8 but not
yet through routing: each net of the own `clk_core` tree had the name of
its buffer, which made the written netlist unreadable (the routed gate-level
simulation could not start) and lost those nets' parasitics; and
`global_connect` skips do-not-touch cells, which left the converter pin
buffers and the tree's cells without supply.

Still open at the cause:

* In scan, the `clk_reg` registers arrive about 2 ns after `test_clk`'s
  mean at the port registers. The own tree delays `clk_reg` to the mean of
  the top's `clk_core` registers (4.42 ns at slow), but the mean that
  scan's budgets count from also takes the converter capture flops behind
  the short `fwd_clk` trees (2.77 ns at slow), and the `clk_reg` tree's
  slow-to-fast ratio differs from the delay cells', so that it ends 0.47 ns
  late at slow and 0.44 ns early at fast. The scan ECO's 150 hold buffers
  answer the symptom and congested the strip. The fix belongs in the tree:
  aim `clk_reg` at the scan mean of the port registers.
* The recovery miss from `quad_reset_pipe[0]` crosses the band to the
  estimator's registers at the east edge in one cycle.
* The fanout of 48 at `_14206_/X` and the slew at the diode `ANTENNA_108`
  are left by repair; the memory address and read-enable slews are those
  of run F4.
* With the incremental global route allowed to end with congestion
  (commit 35cc425), the scan ECO was run again by its script on run F5's
  functional ECO database. It passed global routing and stopped in detailed
  routing on a connectivity error (DRT-0206) on the net between the own
  tree's `clock_trunk_tap` and `wire7865`, a repeater that the functional
  ECO's electrical repair had put into the trunk. The ECO must keep repair
  off the own tree's nets; until then `make top` stops at the scan ECO.

Run F6 of the top: clock tree against extracted wires, ECO fixes
-----------------------------------------------------------------

Run F6 rebuilt the top by make from placement (flow of commits ed552d3,
47d1e91 and 0936624) on the partition's run F5 views. The partition's
stages that read the changed scripts ran again and wrote the same
databases, so its final stage, views and sign-off of run F5 stand.

Causes found in run F5's data, and what changed:

* The kit's clock wire estimate (2.49 ohm and 0.145 fF a micron) read the
  own tree's wide upper-metal nets about four times too resistive. Run
  F5's extraction gave its trunk nets 0.55 to 0.71 ohm and 0.09 to
  0.14 fF a micron; with the kit's figure one 630 um trunk stage read
  0.92 ns. The tree is now balanced and repaired against the extracted
  figures (the leaf trees are still built with the kit's), and its target
  fell from 4.42 to 3.26 ns at slow and from 2.72 to 1.70 ns at fast, with
  198 delay cells in place of 273.
* Run F5's record put the scan miss of the `clk_reg` registers on the
  converter capture flops. That was wrong: the port budgets count from the
  mean over the top's own registers, and sign-off read the `clk_core`
  registers 1.9 ns early because the 360 own-tree nets had lost their
  parasitics to the name clash. With the names apart (commit 6b9a4ec) and
  the balance above, sign-off of run F6 finds the scan port register skew
  within its limit, and scan removal at `u_reg_reset_sync` falls from
  -2.142 to -0.505 ns (2 endpoints); the input hold miss at `reg_req` is
  gone.
* The repeater in the trunk (`wire7865` in run F5) was put there by the
  tree builder's wire repair, not by the ECO. Repeaters of that kind now
  join the own tree, keep its rule and are held.
* The fanout of 48 came from timing repair's unbuffer move; electrical
  repair, run again, reported the nets repaired without adding a buffer.
  `flow/fanout.tcl` splits such nets into held buffer groups at placement:
  4 nets, 15 buffers, no fanout miss at sign-off.
* The ECO now also routes again the nets at its input's router violations.

Figures of run F6 (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - worst setup -0.10 ns; 4 nets split with 15 buffers
   * - clock tree
     - partitions 3.228 to 3.256 ns, registers 3.211 to 3.353 ns,
       `clk_reg` 3.382 ns (fast 1.672 to 1.679, 1.630 to 1.715 and
       1.472 ns); setup -0.022 ns, hold +0.030 ns
   * - global route
     - overflow 0 at the first route; antenna repair ended without routes
       (EST-0005) and the stage routed again; 2,151 s; setup -1.211 ns,
       hold -0.125 ns
   * - detailed route
     - 3,421 s, three antenna rounds, 3 router violations (Metal5 shorts)
       and 1 antenna net left
   * - functional ECO
     - routed setup -2.385 ns before; 227 cells, 545 nets; its first try
       stopped in detailed routing (DRT-0352) after antenna repair, which
       marks guides congested (fixed in commit 0936624); then 0 router
       violations, 0 antenna nets; setup -3.285 ns, hold -0.191 ns
   * - scan ECO
     - 334 hold buffers, 344 cells, 692 nets; stopped in detailed routing
       (DRT-0206) on the net from the held trunk repeater to the trunk tap

Two faults of run F6 itself:

* With the two-drive buffer left out of the top's repair, electrical
  repair built its fanout trees of `sg13g2_dlygate4sd3_1`, a delay cell
  that the library describes as a buffer, at about 1.1 ns a stage. That is
  the setup miss of -3.285 ns. Trial T9 repeated placement, the clock tree
  and global routing with the two-drive buffer allowed again; the setting
  is withdrawn.
* The ECO's detailed routing broke the own tree's nets, which carry a
  non-default rule: the final database written from the functional ECO has
  37 of the 57 such nets open in the layout (routing and lvs opens, and
  Min_Area markers on them), while a final database written from the
  routed database before the ECO passes sign-off's routing check. The same
  break is what stopped the scan ECO with DRT-0206 in runs F5 and F6.

Sign-off ran as a whole run on a final database written by the final
stage's script outside make from the functional ECO's database (the scan
ECO had stopped):
SIGNOFF FAIL, 20 checks passed; its figures cover the 37 open nets only
as far as their parasitics were extracted, so the own tree's arrivals in
it are not final.

.. list-table::
   :header-rows: 1

   * - check
     - run F5, after the functional ECO
     - run F6, after the functional ECO
   * - grid, antenna, ir, power
     - grid: 1,000 supply pins on no net
     - pass (drop 0.206%, 232.1 mW at the workload)
   * - routing, lvs, parasitics
     - routing and lvs passed on the routed database; 360 nets without
       parasitics
     - 37 open nets of the own tree, Min_Area markers on them, 12 Metal2
       shorts of a partition clock net to `u_quad0`
   * - drc
     - not finished (run F4: 104 markers)
     - 90 markers, all minimum area on the same open nets
   * - setup, slow
     - -0.081 ns, 4 endpoints
     - -3.285 ns, 76 endpoints (delay-cell fanout trees)
   * - recovery, slow
     - -0.346 ns
     - +0.063 ns
   * - hold, fast
     - -0.090 ns, 2 endpoints
     - -0.108 ns, 28 endpoints
   * - scan: removal, slow
     - -2.142 ns
     - -0.505 ns, 2 endpoints
   * - scan: input hold at `reg_req`
     - -1.551 ns
     - passes
   * - port register skew, slow: `clk_core` / `clk_reg` / scan
     - 0.303 / 0.005 / 2.025 ns (limits 0.5 / 1.2 / 1.2)
     - 0.198 / 0.007 / 0.449 ns
   * - clock pin slew, typical
     - 215 ps at 23 pins
     - 199 ps at 18 pins (`read_word`)
   * - electrical, slow
     - slew 15, capacitance 2, fanout 1 (48)
     - slew 31, capacitance 7, fanout none
   * - levels
     - no whole run with the partition's pass
     - passes
   * - gatesim
     - `tool:` row
     - `tool:` row, same four tests on both netlists

Trial E1: the functional ECO with the own tree's nets routed afresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial E1 repeated run F6's functional ECO outside make, on run F6's routed
database and with run F6's settings, with one change to the ECO: every net
with a non-default rule (the own tree's 57) loses its wires and is routed
afresh with the changed nets. Detailed routing took two antenna rounds and
ended with 0 router violations and 0 antenna nets; the flow's report reads
setup -2.888 ns (the delay-cell trees are still there) and hold +0.017 ns.
On a final database written from it, sign-off's routing, lvs and
parasitics checks pass (`--only routing,lvs,parasitics`). The change is in
the ECO stage (flow/eco.tcl); it has not been through a make run, and the
scan ECO, which stopped on the same nets, was not repeated.

Run F6 corrected: the cause of its setup and electrical misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record above puts run F6's setup miss of -3.285 ns on the delay-cell
fanout trees. That holds for the routed database before the ECO (-2.385 ns,
`u_estimator.state` to the memories' enable registers through two
`sg13g2_dlygate4sd3_1` fanout stages), but not for the ECO's result: its
worst path runs from `u_quad3/eb_slip` through a wire of 1.12 pF, and the
slew misses of up to 5.9 ns are on such wires too. The ECO's incremental
global route had routed the nets that repair touched round the quads
(`eb_slip` of quad 3 from 1,750 um of guides and 0.40 pF after detailed
routing to 8,900 um and 1.12 pF; `_19672_/D` from 778 um to 6,984 um). Two
faults of the ECO stage caused it:

* The incremental route built its own grid from the die's corner, while
  the global-route stage starts its gcell rows at the partitions' north
  edge; on that grid the partitions' pins lie in gcells mostly over the
  partition, which count as full.
* It counts every wire in the database as used tracks and gives them back
  only for the nets that it reroutes itself. The ECO destroyed the touched
  nets' wires itself, before the incremental route ended, so their old
  tracks stayed counted.

Trial E2 repeated run F6's functional ECO outside make with the grid origin
alone: setup -1.855 ns and the same detours (`_19672_/D`, 6,984 um). Trial
E3 added the order in which wires are taken off (the nets routed afresh
before the incremental route starts, the touched nets by the router
itself): setup -0.226 ns, hold -0.080 ns, no router violation, worst slew
0.88 ns at a memory address pin; its scan ECO then ended with scan hold
+0.038 ns and no router violation. Sign-off of trial E3's final database
(`--only slack,electrical,clocks,routing,lvs,parasitics`) passed routing,
lvs, parasitics, clocks and every hold and removal check in both modes; it
failed setup at -0.698 ns (75 endpoints) and the slew limit at 3 memory
pins (0.884 ns against 0.595 ns) and the capacitance limit at 2 register
outputs (314.1 and 304.5 fF against 300 fF). The setup loss from -0.226 to
-0.698 ns came from the scan ECO: its electrical repair, which sees no
functional path, put a two-drive buffer on a functional fanout net. The
top's functional ECO now takes a second round on its own extraction while
setup or a slew or capacitance limit is missed.

The partition keeps one round and its old wire order: with the top's order
its scan ECO added 10 cells where run F5 added 14, so its views would
change; with its old order its functional ECO writes a database identical
to run F5's (checksum).

Clock taps at the memory column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run F6's clock pin slew miss (199 ps against 150 ps at typical, 18
registers of `u_estimator.read_word`) came from tap groups that spanned a
memory: the tree builder put its buffers between the group's registers,
over the memory, and legalization carried them up to 570 um, beyond it
(to the die's east edge and the gaps' ends). A tap's register group is now
split at any macro that stands between its registers. On run F6's placement
(trial T10, clock tree only) no clock buffer then moves over 100 um in
legalization (7 before), and leaf nets reaching a register over 150 um from
their buffer fall from 57 to 20; the tree builder still puts a few distant
registers into a leaf (up to 348 um). Run F7's tree has 21 such leaves.

Run F7 of the top: ECO on the global-route grid, taps split at macros
----------------------------------------------------------------------

Run F7 rebuilt the top by make from its floorplan with the flow of commit
2d198f4 (the two-drive buffer allowed again since commit 29acfbe, the
split tap groups, and the ECO as above) on the partition's run F5 views. The partition's stages
that read the changed scripts ran again and wrote the same databases, so
its final stage, views and sign-off of run F5 stand.

Figures of run F7 (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - worst setup +0.02 ns
   * - clock tree
     - 57 taps, 115 own-tree buffers, 237 delay cells; partitions 3.244 to
       3.326 ns, registers 3.240 to 3.359 ns, `clk_reg` 3.477 ns (fast
       1.676 to 1.715, 1.644 to 1.721 and 1.512 ns); setup +0.004 ns,
       hold +0.030 ns; 21 leaf nets reach a register over 150 um from
       their buffer
   * - global route
     - overflow 0; antenna repair ended without routes (EST-0005) and the
       stage routed again; 1,829 s; setup -0.204 ns, hold -0.034 ns
   * - detailed route
     - 4,912 s, three antenna rounds (211, 10 and 3 nets), 23 router
       violations: Metal5 shorts to VDD of five address nets of the
       memories of pair 3
   * - functional ECO, round 1
     - routed setup -0.508 ns and hold -0.007 ns before; 198 cells, 534
       nets; setup -0.017 ns, hold +0.037 ns, 4 slew and capacitance
       misses, 22 router violations (the same five nets)
   * - functional ECO, round 2
     - 16 cells, 112 nets; setup -0.031 ns, hold +0.045 ns, 36 router
       violations (the same five nets)
   * - scan ECO
     - scan hold -0.054 ns before; 10 cells, 82 nets; scan hold +0.032 ns,
       10 router violations (the same five nets)
   * - final
     - setup -0.033 ns, hold +0.032 ns (the flow's extraction)

Sign-off of run F7 ran as a whole run on the final database that make
wrote (signoff 1.6d, runs/signoff_tic_top_f7.txt): SIGNOFF FAIL, 22 checks
passed. Its `drc`, `parasitics` and `clocks` lines fail only because their
pending rows no longer had anything to hold; the rows are removed. The
misses are routing, lvs, slack and electrical below, and the `tool:` row of
gatesim.

.. list-table::
   :header-rows: 1

   * - check
     - run F6, after the functional ECO
     - run F7
   * - grid, antenna, ir, power, placement, macros, levels
     - pass (drop 0.206%, 232.1 mW)
     - pass (drop 0.21%, 231.6 mW)
   * - parasitics
     - 37 nets of the own tree open
     - pass
   * - routing
     - 37 open nets, Min_Area markers, 12 Metal2 shorts
     - 5 Metal5 shorts of the address nets of pair 3's memories, four of
       them to VDD
   * - lvs
     - the same 37 opens
     - one short, VDD to those nets; every other comparison passes
   * - drc
     - 90 markers, minimum area on the open nets
     - pass (the kit's deck; the partition and the memories as black
       boxes, density not checked)
   * - setup, slow
     - -3.285 ns, 76 endpoints
     - -0.033 ns, 2 endpoints (`u_dft.imag_clear[0]` to `u_dft.imag_carry`)
   * - hold, recovery, removal, both modes
     - hold -0.108 ns (28 func, 52 scan), scan removal -0.505 ns
     - pass at every corner
   * - clocks (port register skew in both modes, clock pin slew)
     - clock pin slew 199 ps at 18 pins
     - pass
   * - electrical
     - slew 31 pins (up to 5.9 ns), capacitance 7
     - slew at `A_ADDR[0]` of pair 0's memories (0.617 ns against
       0.595 ns at slow), capacitance 301.2 fF against 300 fF at one
       register output
   * - gatesim
     - `tool:` row
     - `tool:` row, the same four tests on both netlists

What is left, and its cause:

* The five shorts are all on the address bus of pair 3's memories. Its
  repeaters (`wire7924` to `wire7928`, put there by electrical repair at
  placement) stand at the east end of the gap of pair 2, where the column
  has free rows, so the nets come down over `u_memory_a3` on Metal5 to its
  pin row, which the macro grid's Metal5 stripe covers. The ECO routes them
  again on the same guides, and the shorts stay (23 after detailed
  routing, 22 and 36 after the functional rounds, 10 after the scan ECO, 5
  at sign-off). The column has room only at the gaps' east ends; the same
  lack of room carried the clock buffers away (above). Repeater sites for
  the memory buses in their own gap, or a placement density limit in the
  gaps' west halves, is the next step; not tried.
* Setup of -0.033 ns at two endpoints, and the memory address slew at pair
  0, are within what one more ECO round reaches; the second functional
  round moved setup from -0.017 to -0.031 ns, so the margin of that round
  needs care.

Flat timing of run F7 (`make flat-timing` on sign-off's parasitics of
both levels): every lane within 0.293 ns at slow and 0.112 ns at fast
(limit 0.35 ns); `fwd_clk` insertion 1.108 ns; `clk_core` insertion from
the pin 3.836 ns at slow and 1.800 ns at fast (limit 4.6 ns), inside a
partition 1.306 ns with 0.162 ns of skew (limits 2.7 and 0.5 ns). It fails
`clk_core` skew across the block at slow, 1.061 ns against 0.8 ns (0.510 ns
at fast), and in `scan`, hold at 272 endpoints, up to -1.561 ns, into the
partitions' synchronizer first stages and buffer words, which flat timing
in `scan` times across the partition's own clock domains (run F4 failed the
same way, -2.308 ns); and setup as sign-off. Neither the skew nor the flat
scan hold is a sign-off check here; both are open.

The picture of run F7's final database has been replaced by run F8's
(below).

Run F8 of the top: a fix stage after the ECO
--------------------------------------------

Run F7 corrected: the repeaters of pair 3's address nets (`wire7924` to
`wire7928`) were not placed by electrical repair at placement, as written
above. They are absent from the placed and clock-tree databases and appear
in the global-route stage's database, whose repair put them in.

The incremental route of the ECO reroutes a net only when its pins move to
another gcell, so the five nets at router violations kept their guides in
every ECO, and a net taken off by the ECO was routed again on them. A
trial of the incremental route on run F7's scan ECO database with the
nets' driver disconnected and connected again, with a Metal5 capacity
adjustment over the memories' pin rows, and with their wires destroyed
first, wrote the same guides each time: in the straddling gcell row
261.9 to 269.1 um, which lies over `u_memory_a3` but for 0.34 um, on
Metal5 from x 3,168 to 3,471 um. A trial that moved the five repeaters into
the gap of pair 3 gave the five nets short Metal2 guides inside that gap,
and their input nets came round the memory through the gap's own rows.

Run F8 is run F7 with the fix stage of commit ab8054f (plan, ECO flow)
after its scan ECO, and the final stage again with the stream of commit
68d9ccf. It ran by make on run F7's databases up to `8_eco`, which the
flow's other scripts had left unchanged. The stage, in one round of 373 s:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (run F7's `8_eco`, extracted again)
     - setup -0.033 ns, hold +0.032 ns, 10 router violations on four of
       the five nets
   * - repeaters into their loads' gap
     - 19 (10 into pair 3's gap, 7 into pair 0's, 2 into pair 2's), each
       legalized within 6 um of its loads' mean x
   * - setup sizing
     - 63 single-drive gates on the worst paths of the 4 endpoints below
       0.05 ns, one step up, in one pass
   * - electrical sizing
     - `wire6636` (drives `A_ADDR[0]` of pair 0) buf_8 to buf_16, `_13692_`
       (drives `A_DIN[14]` of `u_memory_a2`) mux2_1 to mux2_2,
       `u_dft.real_lower[14]` sdfrbpq_1 to sdfrbpq_2
   * - hold repair at 0.02 ns
     - none needed
   * - reroute
     - 85 cells added, resized or moved; 259 nets routed again, among them
       the own tree's 59 ruled nets; 41 resized gates moved by
       legalization, by at most 10.5 um, and `wire6636`, resized in the
       crowded gap of pair 1, by 174 um; 0 router violations, antenna
       clean
   * - after
     - setup +0.078 ns, hold +0.031 ns, no slew or capacitance miss; `scan`
       setup +0.528 ns, hold +0.031 ns

The partition's final stage ran again with the new stream and wrote the
same database as run F5 (same checksum). Its stream had changed in its
timestamps only, and the top's lvs then found nothing that signed the
partition's layout off, so the partition was signed off again as a whole
run on the new stream (runs/signoff_tic_quad_f8.txt): SIGNOFF PASS, 30
checks, its recorded figures within 2%.

Sign-off of run F8 ran as a whole run with `--record` on the final
database that make wrote (signoff 1.6d, runs/signoff_tic_top_f8.txt):
SIGNOFF OPEN, 29 checks passed, the only open check being the `tool:` row of
gatesim. Its figures are the top's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - run F7
     - run F8
   * - routing
     - 5 Metal5 shorts of the address nets of pair 3's memories
     - pass
   * - lvs
     - one short, VDD to those nets
     - pass, the partition as a black box signed off in its own run
   * - drc
     - pass
     - pass (3,065 s)
   * - setup, slow
     - -0.033 ns, 2 endpoints
     - +0.078 ns
   * - hold, recovery, removal, both modes
     - pass
     - pass, hold +0.031 ns
   * - electrical
     - slew at `A_ADDR[0]` of pair 0's memories, capacitance at one
       register output
     - pass
   * - grid, antenna, ir, power, clocks, parasitics, levels, goals
     - pass
     - pass (drop 0.21%, 231.6 mW)
   * - gatesim
     - `tool:` row
     - `tool:` row, the same four tests on both netlists

Flat timing of run F8 (`make flat-timing` on sign-off's parasitics of both
levels, build/own_checks/flat_timing_f8): every lane within 0.293 ns at slow
and 0.112 ns at fast; `fwd_clk` insertion 1.108 ns; `clk_core` insertion
from the pin 3.853 ns at slow and 1.810 ns at fast, inside a partition
1.306 ns with 0.162 ns of skew; setup +0.078 ns flat. It still fails
`clk_core` skew across the block at slow (1.081 ns against 0.8 ns, 0.522 ns
at fast) and, in `scan`, hold at 272 endpoints up to -1.568 ns into the
partitions' synchronizer first stages and buffer words. Those paths start
at flops behind a partition's `fwd_clk` pin, whose test clock arrives
about 0.9 ns after the root, and end at flops behind its `clk_core` pin, at
about 3.6 ns (`u_quad2/frame_toggle` to `u_align.u_frame_sync.stage1`).
Both need the top's clock tree, and neither was worked on in run F8.

The picture is run F8's final database.

.. image:: tic_top_final.png
