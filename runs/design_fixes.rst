Forwarded clock watch and core state crossing
=============================================

Two faults of the laid-out RTL of release 1.0 were mended in one change, so
that both levels are laid out once more (run F17). The testbench runs below
are Verilator builds of the top-level testbench on the RTL, with a latch and
an AND gate standing in for the kit's clock gate cell, at `+seed=1` unless
given. The crossing runs are the sign-off command's `crossings` check alone
(`--only crossings`) on each RTL's synthesized top, placed in a bare
floorplan, with the committed partition views.

Forwarded clock at the core clock's phase
-----------------------------------------

Each quad counted a stop of its forwarded clock after three core cycles in
which the synchronized rising-edge toggle did not change. A clock whose
rising edges stay at `clk_core`'s edge, alternately 1 ps early and 1 ps
late, is sampled at edge m with edge m's value and at edge m+1 still with
edge m's value, and so on, so the toggle never seems to move. The
testbench run `clock_stop` now starts with one edge of every forwarded
clock there, the rising edge in quads 0 and 3 and the falling edge in
quads 1 and 2, checks a thousand cycles of full output, then moves each
clock's other edge there and checks again, before its stops. On the former
RTL (seed 1):

.. code-block:: text

   ERROR at 2442.973 ns: dsp_valid still low 300 cycles after the first release
   ERROR at 11301.121 ns: one edge of every forwarded clock at clk_core's:
     0.000 samples per cycle
   ERROR at 11701.212 ns: one edge of every forwarded clock at clk_core's:
     BUFFER_STATUS of quad 0 (00000120) reads 00000000, expected 00000003
   BENCH FAIL watchdog: test clock_stop still running at 150.0 us

Quads 0 and 3 never showed READY, so no quad was released. The fix adds a
toggle on the falling edge, on its own synchronizer, and counts a stop
after two cycles in which neither toggle changed. The falling edge lies 45
to 55% of a period from the rising one, so at any phase a running clock
changes at least one toggle in every cycle. On the new RTL `clock_stop`
passes at seeds 1 to 4, with its stops held low and high, and stops of
three periods, all within the 8-cycle bound. A first form of the test, with
quad 3 alone at the rising edge, let two mutants of the sign-off mutant
check survive (`u_quad2.u_align.u_clock_sync.stage1` stuck at 1,
`u_quad0.u_align.u_fall_sync.stage1` stuck at 0), because the other toggle
covered each; with both edges of every quad taken to `clk_core`'s edge the
test fails on each of them (forced in the testbench, seed 1, 7 errors).

Core reset into the register port
---------------------------------

A reset synchronizer in `clk_reg`, cleared by the core reset, gave
`core_up`, which the acknowledge and the request level read as data. Its
fall came at any time against `clk_reg`, so the two registers could take
different values of it at one edge. The fix sends the core side's state as
a level, `core_live`, over a two-flop synchronizer. `core_live` falls with
the core reset and rises 16 core cycles after it, more than two `clk_reg`
periods, so that `clk_reg` sees every reset and the done level from before
the reset has left `done_seen` when `core_up` rises again.

With the reset crossing entry of `reset_branch[0]` removed and `core_live`
named in the register port's synchronizer entry, the crossings check fails
on the former RTL:

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: reset_branch[0]
     (clk_core) to u_register_port.u_core_up_sync.stage2 (clk_reg)
   fail synchroniser/u_register_port.request_level: u_register_port.core_live:
     matches no crossing that an earlier entry has not taken

and passes those items on the new RTL, where `core_live` to
`u_register_port.u_core_live_sync.stage1` is taken as a synchronizer. In
both runs the item for `scan_out` in functional mode fails because the
synthesized netlist has no scan chains yet; the whole sign-off runs on the
final netlist.

The testbench's core reset sweep (`resets`) then failed on the new RTL, at
every seed tried (25, 25 and 23 errors at seeds 1 to 3):

.. code-block:: text

   ERROR at 101913.308 ns: transfer acknowledged at 101819.3 ns while the core was in reset
   ERROR at 102307.386 ns: GAIN after a core reset 23 cycles into a write (00000159)
     reads 00008000, expected 00004017 under mask 0000ffff

The sweep asserted the core reset at every cycle of a transfer and held
that `reg_ack` never rises after the assertion until the core had left
reset. A synchronizer cannot see the assertion at once, so an access that
the core performed just before the reset is still acknowledged at the first
two `clk_reg` edges after it, and the reset clears what it wrote. The
interface specification (Where requests meet) now states that window, and
the sweep takes an acknowledge within two `clk_reg` periods of the
assertion as one of an access performed before the reset; every other rule
of the sweep is unchanged. `resets` then passes on the new RTL at seeds 1
to 5, and the amended sweep passes on the former RTL at the same seeds.
`registers` fails at seed 3 on both, as listed before.

Latency from each quad's own pin edge
-------------------------------------

The testbench now prints each quad's latency range at the end of a run,
counted from that quad's own rising edge at the pins. Over all twelve runs
at seeds 1 to 6 on the new RTL (71 of 72 pass; `registers` at seed 3 is the
listed miss) it lies between 15.95 cycles (`slip`, seed 4, quad 1 after a
fast drift) and 21.16 cycles (`slip`, seed 2, quad 2 after a realignment):

.. code-block:: text

   slip_4: latency of quad 1 from its own pin edge: 15.95 to 18.97 core cycles
   slip_2: latency of quad 2 from its own pin edge: 18.56 to 21.16 core cycles

Run F17, partition
------------------

The partition was built by make from synthesis on the fixed RTL (30,874
cells with buffers, 26,918 without). Detailed routing left no violation,
and the flow's own report after its final stage reads setup +0.156 ns and
hold +0.086 ns. The abstract changed only in the antenna gate areas of 12
input pins and one diffusion area, and the timing models in their figures,
so the committed views were replaced by the built ones and the top's
stages were started again from the floorplan on them.

The first sign-off run failed one item of `crossings`:

.. code-block:: text

   fail synchroniser/frame_toggle: fall_toggle reaches scan_out[3], which is no flip-flop

The new falling toggle ends scan chain 3, and the synchronizer entry took
that path to the port before the entry for `scan_out` did. The `scan_out`
entry now comes first at both levels. The second run gives SIGNOFF PASS
with 29 checks passed (runs/signoff_tic_quad_f17.txt): setup +0.090 ns,
hold +0.086 ns, 49.7 mW at the workload.

.. list-table::
   :header-rows: 1

   * - figure
     - run R1
     - run F17
   * - cells with buffers (synthesis)
     - 30,834
     - 30,874
   * - sign-off setup slack (ns)
     - +0.106
     - +0.090
   * - sign-off hold slack (ns)
     - +0.075
     - +0.086
   * - power at the workload (mW)
     - 49.1
     - 49.7
   * - wire length (um)
     - 1,363,950
     - 1,361,260

The project's gate-level stand-in (scripts/gate_sim.sh, cell models from
the kit's Liberty) ran the twelve testbench runs from three random starts
on run F17's synthesized top: 35 of 36 pass, and the one failure is
`registers` at seed 3, the listed miss. `resets` passes at every seed.

Run F17, top
------------

The top's stages were started again from the floorplan on the partition's
new views. The first global route needed 25 extra iterations to remove its
overflow (43 minutes, against about 34 for the whole stage in run R1).
After repair the incremental route ended with congestion:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0012] Found 405 antenna violations.
   [INFO GRT-0302] Inserted 207 jumpers for 177 nets.
   [INFO GRT-0015] Inserted 250 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_gate0_fan1_fan1_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_gate0_latch_fan1_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_gate0_memory_1_net

The congestion report lists 142 gcells one track over capacity, most of
them in the memory column (x about 3,000 um, y about 800 um) and in the
strip above the partitions (y about 1,200 um). Antenna repair reroutes its
nets on that route; each time the router gave up the kept wide rule of a
clock net it started its rounds again, and after 70 minutes with no other
line in the log the run was stopped, as run F9 had been in the same place.
The first route of the same stage had reached no overflow with its full
rounds, so the top now routes every net again after repair in place of the
incremental route (`reroute_after_repair` in the top's settings), and the
top's stages were started again. The partition keeps the incremental route;
since the settings file of the top is read by the partition's floorplan
too, make ran the partition again from its floorplan.

The second try, with the full route after repair, repeated the first route
exactly (no overflow after its rounds, 39 minutes) and the same repair.
The full route after repair left 27 gcells over capacity in place of 142,
24 of them edges of no capacity in the memory column's gaps (x 3,002 to
3,370 um, y 828 to 936 um) that one wire each crosses, such as
`u_estimator.g_pack[1].u_pack.write_word[27]`. Antenna repair then found
437 violations, placed 211 jumpers and 310 diodes, and its reroute again
gave up wide rules one net at a time:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0012] Found 437 antenna violations.
   [INFO GRT-0302] Inserted 211 jumpers for 186 nets.
   [INFO GRT-0015] Inserted 310 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_gate0_fan1_fan1_repeater1_net

It had not finished the stage after more than two hours, when the run was
stopped, so run F17 of the top has no database past its clock tree. The nets whose
wide rule the router gives up are the own tree's memory and gate fanout
nets, which carry the trunk's rule; the first route gave up one of them as
well, and ran 100 extra rounds. The full route after repair
halves the congestion but does not clear the zero-capacity edges, so it is
not enough alone. Of the 286 nets with a wide rule after the clock tree,
global routing keeps the trunk's rule on 78 (it takes the rule off 208), and
over both tries the router gave it up on five of them, all fanout nets of
the estimator's data clock gate: `clock_gate0_fan0_fan1_net` (twice),
`clock_gate0_fan1_fan1_net`, `clock_gate0_fan1_fan1_repeater1_net`,
`clock_gate0_latch_fan1_net` and `clock_gate0_memory_1_net`. What decides the next try is whether those fanout nets
keep the wide rule (it changes the clock tree, whose skew across the block
has 11 ps to spare in run F15) or antenna repair moves after detailed
routing; neither was tried here.

A trial from run F17's clock tree database, with the stage script of the
flow but the wide rule also taken off the 50 `clock_gate*` nets (28 trunk
and band nets keep it), routed with no overflow after 12 extra rounds in
2 minutes 9 seconds, against 39 minutes and 100 extra rounds with the rule
on them:

.. code-block:: text

   global_route: wide rule taken off 258 clock nets, kept: clock_trunk
   Total          1453056        427898           29.45%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:09

The narrower wires move the gate's `clk_core` arrivals in the estimator.
Repair in the same trial met more hold and less setup than with the rule:

.. list-table::
   :header-rows: 1

   * - at global routing, before and after repair
     - wide rule on the gate's fanout (run F17)
     - rule off (trial G1)
   * - setup endpoints, worst before repair
     - 37, -1.027 ns
     - 33, -0.895 ns
   * - worst setup after repair
     - 0.000 ns
     - -0.075 ns (`u_estimator.u_dft.imag_low[19]`)
   * - hold endpoints, worst before repair
     - 98, -0.961 ns
     - 378, -1.396 ns
   * - worst hold after repair
     - -0.007 ns
     - -0.214 ns (`u_estimator.g_pack[5].u_pack.even_history[0][0]`)

The trial's route after repair and its antenna repair had not ended when
it was stopped, about 35 minutes in.

Make then ran the top's global routing with the wide rule off those nets
(third try). The first route and the repair repeated the trial's. The full
route after repair took 25 minutes and left 10 gcells over capacity in the
memory column: three one track over at x 3,002 to 3,010 um, y 850 to
871 um, and seven edges of no capacity at x 3,060 to 3,290 um, y 828 to
936 um, inside the memories' blocked gcells at their pin edges. Antenna
repair found 432 violations, placed 220 jumpers and 302 diodes, and its
reroute of the diodes' nets then gave no line in the log for more than 30
minutes, when the run was stopped. Two trials from the same clock tree
database, with the incremental route after repair, ended the same way:

.. list-table::
   :header-rows: 1

   * - try
     - route after repair
     - antenna repair, first round
     - its reroute
   * - third try (make)
     - every net again, 25 min
     - 432 violations, 220 jumpers, 302 diodes
     - stopped after more than 30 min
   * - trial G2
     - incremental
     - 413 violations, 197 jumpers, 277 diodes
     - stopped after more than 20 min
   * - trial G3, 5 congestion rounds in place of 50 for antenna repair
     - incremental
     - 413 violations, 197 jumpers, 277 diodes
     - stopped after more than 20 min

A stack trace of each stalled process showed the router's maze route under
`GlobalRouter::updateDirtyRoutes`, called from `repairAntennas`. Trial G3
had written its database after the incremental route. Read into a new
openroad session, the same antenna repair ended in 10 seconds with no
violation left, in three rounds (413 violations, 199 jumpers, 270 diodes;
then 7 jumpers and 11 diodes; then 1 diode). The cause inside the router,
which reroutes the diodes' nets against its own state from the routing
session, is not found. The flow therefore runs the top's antenna repair at
global routing in a session of its own (`antenna_session` in the top's
settings, flow/antenna.tcl), on the database that the routing session
writes after repair, and the top goes back to the incremental route after
repair. The partition's stage runs the same commands as before in one
session, and make rebuilt its global routing byte for byte.

The fourth try, by make, ended the stage in 18 minutes (1,083 s), with the
antenna repair in 11 seconds and no violation left. Its timing at global
routing, with repair done before the incremental route and the diodes:

.. code-block:: text

   7_global_route: worst slack max -0.463 tns max -2.085 worst slack min -1.150 tns min -2.026

The setup misses are the estimator's accumulator and transform
(`u_estimator.sum[19]` at -0.463 ns, 19 endpoints); the hold misses are
`scan_out[14]` (-1.150 ns, an output whose hold the scan ECO repairs) and
the estimator's pack registers behind the data clock gate (-0.21 ns at
`u_estimator.g_pack[5].u_pack.even_history[0][0]`, launched by
`raw_retimed[72]`: at fast the gate's branch reaches the pack registers
2.603 ns after `clk_core`'s edge, against 1.979 ns at the launching
register).

Its detailed routing did not converge: 58,286 violations after the first
pass, then 24,892, 18,406, 11,653 and 10,935, most of them shorts on every
layer, at 15 to 19 minutes a pass. It was stopped in the sixth pass. One
difference from the earlier runs' routing was found: the
antenna session had set the first route's grid origin (0, 2.7 um), but the
routing session's incremental route had left the router at 0 0
(`global_route -start_incremental` sets it so), and its guides and the
database's gcell grid lie on the 7.2 um grid from 0. So the guides of the
nets that the repair routed again, 24 of a sample of 492 nets, were written
2.7 um off the others and the gcell grid. The antenna session now keeps
0 0; on the same database the repair ends the same way (no violation left,
11 s) and every guide of the sample lies on the grid. The fifth try, by
make, starts again at global routing (its earlier stages are unchanged),
and make rebuilt the partition's global routing byte for byte once more.
Whether the shifted guides were the whole cause is decided by the fifth
try's detailed routing.

The partition's route stage now writes the router's violation report every
4 passes (flow/route.tcl), which adds an empty marker category to its
databases; make rebuilt the partition from its route stage with GDS,
netlist, abstract and timing views byte for byte equal to run F17's, and
its sign-off, run again on the new databases, gives SIGNOFF PASS with the
same 29 checks and figures (setup +0.090 ns, hold +0.086 ns).

The fifth try's global routing repeated the fourth's (1,103 s, the same
slack), with the guides of the sample on the gcell grid. Its detailed routing went
34,508, 20,629, 16,030, 10,320 and 9,957 violations over its first five
passes, at 10 to 15 minutes a pass, so the shifted guides were not the
whole cause. The report after the fifth pass places the violations in the band
above the partitions, where the exchange between quads is placed
(runs/route_tic_top_f17_try5.txt): 9,957 markers, 8,568 of them shorts.
At y 1,100 to 1,300 um, about the
partitions' north edge (1,190.7 um), 8,392 lie at x 1,800 to 2,000 um and
2,300 to 2,600 um, 717 at x 1,200 to 1,400 um and 788 elsewhere; 60 lie
outside that strip. The nets most often named there are the exchange's
links and their repeaters
(`u_exchange.west_link[118]`, `u_exchange.east_link[85]`,
`u_exchange.xw_out[134]`) and a `clk_core` leaf net. Global routing had
reported congestion at only three gcells there (x 1,339 to 1,361 um,
y 1,202 um).

runs/tic_top_f17_place.png is the flow's placement picture of this top
(written by flow/place.tcl and scaled with `convert -resize 900x -colors 64`,
as `make pictures` scales the routed ones): the band above the partitions
is full of logic along its whole length.

Why detailed routing finds no room where global routing saw little
congestion is not proven. Runs F5 to F10 of the top had reached detailed
routing on a full route after antenna repair (the stage's fallback after
EST-0005), on the stage's grid origin, whose gcell rows start at the
partitions' north edge. The fifth try's guides came from the incremental
route, whose grid starts at 0 0, so that the gcell row at the partitions'
north edge lies 2.7 um over them; the ECO stages' comment on run F6
describes what such rows did to the nets at partition pins. The antenna
session therefore now ends with every net routed again on the stage's
origin (sixth try). The other candidate, the exchange's placement at the
quads' seams in the band, which moved with the new netlist, is not tried.
The fifth try was stopped in its sixth pass of detailed routing.

The sixth try's global routing ended in 2,259 s: the same antenna repair
(9 s, no violation left), then the full route on origin 0, 2.7 um, which
left 22 gcells over capacity, all in the memory column (x 3,000 to
3,460 um, y 800 to 1,000 um), none in the band above the partitions, and
259 nets over the antenna ratio by the router's count, for the route
stage's antenna rounds (run F5 had 254 there). On global-route parasitics:

.. code-block:: text

   7_global_route: worst slack max -0.545 tns max -4.224 worst slack min -0.900 tns min -7.431

Its detailed routing was stopped at its start once, and make then ran the
route stage from the saved global-route database (the stage's hash
unchanged). It converged (runs/route_tic_top_f17_try6.txt): 47,534
violations after the first pass, 11,935, 6,123 and 291 after the next
three, 56 after the eighth and 13 after the last of its 64 passes. The
three antenna rounds repaired 253, 20 and 5 nets with 406, 38 and 20
diodes, and the stage ended after 9,551 s with 43 router violations, all
Metal5 shorts over the memory column (x 2,800 to 3,400 um), for the ECO
stages, which route again the nets at their input's violations, and 3 nets
over the antenna ratio, for the ECO's antenna rounds. None lies in the band
above the partitions. Against the fifth try, whose guides came from the
incremental route on the grid from 0 0, only the full route on the stage's
origin changed; so the gcell row that lay 2.7 um over the partitions'
north edge is taken as the cause of the stall, as far as one try each
shows it. The exchange's placement was not changed.

make went on to the functional ECO (7,028 s). Its input read setup
-2.322 ns (`u_estimator.memory_address[1]`, eight memory address and read
registers under -1.7 ns) and hold -0.418 ns on the flow's extraction of the
routed database. Its first round added or resized 221 cells and routed
600 nets again, and ended at setup -0.125 ns and hold -0.055 ns with 25
router violations; its second round, on its own extraction, changed 35
cells and 135 nets:

.. code-block:: text

   8_eco_func: 40 router violations
   8_eco_func: worst slack max -0.083 tns max -0.142 worst slack min 0.024 tns min 0.000

The two endpoints left under zero are in the estimator's CORDIC
(`u_estimator.u_result.u_cordic.x_low_result[12]` -0.083 ns,
`x_low_carry` -0.06 ns), and the 40 router violations are Metal5 shorts
over the memory column (x 3,000 to 3,400 um), both for the scan ECO and
the fix stage. No net is over the antenna ratio.

The scan ECO (2,882 s) found scan mode at setup +0.244 ns and hold
+0.002 ns, added or resized 22 cells, routed 77 nets again, and ended at:

.. code-block:: text

   8_eco: 15 router violations
   8_eco: worst slack max 0.248 tns max 0.000 worst slack min 0.048 tns min 0.000

Its 15 router violations are Metal5 shorts over the memory column, and no
net is over the antenna ratio. The fix stage and the final stage then
ended by make:

.. code-block:: text

   8_eco_fix: 6 router violations
   8_eco_fix: worst slack max 0.010 tns max 0.000 worst slack min 0.048 tns min 0.000
   9_final: worst slack max 0.010 tns max 0.000 worst slack min 0.048 tns min 0.000

The top's sign-off on this final database (signoff 1.6d, 48 minutes)
gave SIGNOFF FAIL with 26 checks passed. It failed:

- routing and lvs: the 6 router violations were 3 Metal5 shorts of two
  nets, `_08562_` and `u_estimator.pair_select[1][1]$_DFF_P_.Q`, with the
  memory grid's VDD and VSS straps over the top edge of memory b1
  (x 3,011 and 3,070 um, y 837 and 843 um). Both nets' pins lie west of
  the column and in the gap of pair 1, and their guides ran on Metal5 over
  the memory between the straps. The fix stage had destroyed their wires
  in both of its rounds, and both rounds routed them again on the same
  guides. In a trial session on the scan ECO's database, the incremental
  global route rerouted neither net after its pins were reconnected or
  its driver resized, with or without the Metal5 capacity over the
  memories set to zero: it reported 0 nets to reroute and left their
  guides as they were;
- clocks: six of the estimator's read registers,
  `u_estimator.read_word[251]` to `[263]`, had a clock-pin slew of
  0.242 ns at typical against 0.15 ns (0.291 ns at slow). The tree stage
  had hung them, in the gap of pair 2, on a leaf buffer of another tap in
  the gap of pair 1 (`clkbuf_3_5_0_clock_gate0_fan1_fan1_tap41_net`),
  whose wire reached them round memory b1 and a2. They were also the
  block's latest `clk_core` sinks, at 3.989 ns at slow against 3.655 ns
  for their neighbours on the pair's own leaf;
- rebuilt: the run was started before the top's views were built from the
  new database, so build/views/tic_top.lef did not exist.

The gate-level simulation was open on its `tool:` row as before (the same
four calibration tests fail on both netlists). Every other check passed,
among them drc, antenna, slack (setup +0.010 ns, hold +0.017 ns),
electrical, equivalence and ir. The stricter antenna check of the same
final database did not judge it: KLayout resolved its relative report
path from the GDS's folder, which differs where build/ is a link, and wrote
no report; the script failed on the missing report, and now passes
absolute paths. The gate-level stand-in passed 35 of 36 runs, all but
`registers` at seed 3 (a listed weakness of that test).

Two changes of the fix stage (flow/eco_fix.tcl) answer the first two:

- A net at a router violation whose pins stay takes new guides in the
  second round: a shortest path over the global-routing grid that keeps
  out of every gcell that a memory or a partition touches, on Metal2 to
  Metal4. A trial on the final database with the two nets' wires
  destroyed and such guides routed both without a violation.
- A register clock pin over 0.175 ns of slew at slow (about 0.145 ns at
  typical) has its leaf buffer moved to the mean place of the leaf's
  registers and fed from the nearest tree net of the same clock that drives
  only buffers and is timed within 0.1 ns of the leaf's former feed. On
  the final database it moved the one leaf of the six registers to
  (3,082.84, 572.41) and fed it from
  `clknet_1_0_0_clock_gate0_fan1_fan0_tap39_net` (3.846 ns at slow on the
  flow's extraction, against 3.908 ns for its former feed).

make then ran the fix stage again from the scan ECO's database (1,421 s)
and the final stage:

.. code-block:: text

   8_eco_fix: clock slew: leaf clkbuf_3_5_0_clock_gate0_fan1_fan1_tap41_net from (3188.16, 861.84) to (3082.84, 572.41), fed from clknet_1_0_0_clock_gate0_fan1_fan0_tap39_net (3.846 ns at slow) in place of clknet_2_2_0_clock_gate0_fan1_fan1_tap41_net (3.909 ns)
   8_eco_fix: u_estimator.pair_select\[1\]\[1\]$_DFF_P_.Q takes 51 gcells of new guides round the macros
   8_eco_fix: _08562_ takes 59 gcells of new guides round the macros
   8_eco_fix: 5 router violations
   8_eco_fix: worst slack max 0.010 tns max 0.000 worst slack min 0.048 tns min 0.000
   9_final: worst slack max 0.010 tns max 0.000 worst slack min 0.048 tns min 0.000

Both nets now run in the gap of pair 1 on Metal2 to Metal4 (the final DEF
has no Metal5 wire of either near the memory's top edge), yet the router's
report of the second round lists the same 5 shorts at the same places as
its first round. Sign-off reads the layout itself, and its routing and lvs
checks pass, so the router's list is taken as stale.

The top's views were then written from sign-off's extraction-only run and
committed, and the whole sign-off run (signoff 1.6d, --record) gave SIGNOFF
OPEN with 30 checks passed and only the gate-level `tool:` row open
(runs/signoff_tic_top_f17.txt):

.. code-block:: text

   figures: ... power_mw=234.65 period_ns=7.2727 setup_slack_ns=0.010425 hold_slack_ns=0.016748 ...
   SIGNOFF OPEN tic_top (not signed off): 30 passed; open: gatesim; not applicable: frozen, faults, record

The own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, floorplan check, four-state check
     - pass
   * - model check, four sessions
     - pass
   * - gate-level stand-in, final netlist, three seeds
     - 35 of 36 runs pass, all but `registers` at seed 3 (a listed weakness
       of that test)
   * - stricter antenna check
     - fails, 7 gate inputs at cumulative metal ratios of 226.7 to 313.6
       (runs/antenna_strict_f17.txt)
   * - flat timing, `func` and `scan` at fast
     - pass
   * - flat timing, `func` at slow
     - fails, setup -0.316 ns, 12 clock-gate enables of the register
       blocks in `u_quad3` and `u_quad2`
   * - flat timing, `scan` at slow
     - fails, recovery -3.680 ns at `fall_toggle` in each partition

The `func` miss starts at the top's `quad_reset_pipe[1]`. The top gate
`_14238_` (`sg13g2_o21ai_1`) drives 0.143 pF to the repair buffer
`load_slew6336` at a slew of 2.135 ns (1.677 ns of delay), and inside the
partition the input buffer and seven fanout buffers take another 2.4 ns to
the clock gates' enables. The `scan` miss runs from the port `rst_adc_n`,
at 16 ns of input delay on `test_clk`, to the asynchronous reset of
`fall_toggle`, the falling-edge register of the forwarded-clock watch that
the RTL fix added. The check is against the falling edge, half a cycle
later, and the partition's hold delay cells on that input take 2.4 ns of
the 4 ns left. Before the fix the same reset reached only rising-edge
registers, whose recovery has 16 ns to spare. Sign-off of the top passes
both, since it times the partitions through their Liberty views, and the
model check passes too. Neither miss is fixed in run F17.

Figures of flat timing that pass: `clk_core` skew across the block 0.684 ns
at slow and 0.393 ns at fast (limit 0.8 ns), insertion from the block pin
4.101 ns at slow, per-lane spread at most 0.295 ns at slow.

Run F18
-------

Run F18 mends both flat-timing misses of run F17 and the reason that the
partitions' views passed them.

Causes and changes:

- `func`: one top register, `quad_reset_pipe[1]`, drove `core_rst_n` of all
  four partitions, and inside each the pin fanned out through an input
  buffer and seven fanout buffers to every core register and to the
  enables of the register blocks' clock gates, in one cycle. Each
  partition now registers `core_rst_n` on entry (`reset_entry`), and the
  top gives each partition a register of its own (`quad_reset_branch`),
  one stage in front of it, so the partitions leave reset in the same
  cycle as before. `test_mode` bypasses both, as it bypasses the
  synchronizer. The one other net of the same kind, `eb_release`, now
  comes to each partition from a copy of its own, loaded in the same
  cycle.
- `scan`: `fall_toggle`, the falling-edge register of the forwarded-clock
  watch, took its asynchronous reset from `rst_adc_n` through the bypass,
  so its recovery had half a `test_clk` cycle. It now takes no reset in
  test mode (its reset is `rst_n | test_mode`) and is set by its chain. It
  is the only falling-edge register with a reset.
- Views: the partition's Liberty views were written in `func` only, where
  `test_mode` holds the reset bypass off, so the top's `scan` sign-off,
  which reads one view of a block per corner in both modes, had no arc of
  `adc_rst_n` against the falling edge of `fwd_clk`. Their setup and hold
  values also carried no derate, since the model writer sets the derates
  aside, and were timed at no input slew. Each view is now merged from a
  `func` and a `scan` session of its corner, with each check arc at the
  larger value of the two modes. Its values are derated and timed at
  0.5 ns of slew on every data input, and each data input carries that
  slew as its `max_transition`, which binds the top's repair and sign-off.

The testbench passes at both levels on the new RTL (sign-off's bench,
coverage and mutants, `--only`), and the four-state check passes.

Partition
~~~~~~~~~

The partition was built by make from synthesis (30,910 cells with
buffers, 26,931 without). Its stages took 61 s (synthesis), 65 s (global
placement), 53 s (placement), 116 s (clock tree), 125 s (global route),
2,645 s (detailed route, no violation), 1,528 s (functional ECO, 38 cells
added or resized) and 95 s (scan ECO). The flow's last report reads:

.. code-block:: text

   9_final: worst slack max 0.029 tns max 0.000 worst slack min 0.088 tns min 0.000

The views of each corner, written in one session for each mode:

.. code-block:: text

   views: 681 setup and hold values derated, largest change +0.226 ns at {cfg_addr[5]} rise clk_core setup_rising
   views: D checks set aside on 3120 scan flops in shift
   views: build/tic_quad/tic_quad_slow_1p08V_125C.lib merged from func and scan, 21 values raised or added from scan, 145 inputs bounded to 0.5 ns

The abstract differs from run F17's only in the antenna gate areas of 13
pins. Sign-off (signoff 1.6d, whole run, --record) gives SIGNOFF PASS with
29 checks (runs/signoff_tic_quad_f18.txt).

.. list-table:: Partition view at slow, values in ns
   :header-rows: 1

   * - arc
     - run F17
     - run F18
   * - `core_rst_n` setup, rising
     - 2.371
     - 2.599 (`scan` bypass)
   * - `core_rst_n` hold, rising
     - 0.042
     - 0.435
   * - `adc_rst_n` against `fwd_clk`, setup, rising
     - 1.278
     - 2.427 (`scan` bypass)
   * - `adc_rst_n` against `fwd_clk`, falling edge
     - no arc
     - no arc (no reset in test mode)

.. list-table::
   :header-rows: 1

   * - figure
     - run F17
     - run F18
   * - sign-off setup slack (ns)
     - +0.090
     - +0.096
   * - sign-off hold slack (ns)
     - +0.086
     - +0.088
   * - power at the workload (mW)
     - 49.7
     - 49.8
   * - cell area (um2)
     - 503,581
     - 505,760

Top
~~~

The top is built by make from synthesis on the partition's views of run
F18 (14,689 cells with buffers). Placement reads setup -0.29 ns, the clock
tree stage 0.000 ns with hold +0.030 ns, and global routing (1,234 s) ends
with no overflow at setup -0.048 ns and hold -0.245 ns, with 190 nets over
the antenna ratio left for detailed routing. These counts and slacks came out equal
in two builds from an empty build folder on two machines.

In the second build, detailed routing ran to its end by make (10,858 s):
44,422 violations after its first pass, 26 after its tenth, 11 at the end
of its 64 passes, then three rounds of antenna repair (186, 27 and 1 nets),
each followed by detailed routing again. The stage ends with 31 router
violations, all Metal5 shorts between four signal nets and VDD in one
patch at x 3,291 to 3,337 um and y 267 to 272 um, and one net over the
antenna ratio. The ECO stages take the nets at the router's violations off
and route them again. The functional ECO by make starts from setup
-1.141 ns (424 endpoints, the worst at the estimator's `slot` and
`memory_address` registers) and hold -0.075 ns on its own extraction of
the routed database. Its first round added or resized 265 cells and routed
688 nets again and ended at setup -0.538 ns; its second round, 30 cells
and 149 nets, ended at setup -0.659 ns (tns -0.919 ns), hold +0.052 ns and
35 router violations (8,700 s in all). The scan ECO (1,068 s) ended at
setup +0.157 ns and hold +0.052 ns in `scan`, with 5 router violations.
The fix stage, as it then stood, ended its first round at setup
-0.651 ns, the worst end `u_estimator.u_dft.real_product[23]`, and
stopped in its second round with the error `8_eco_fix: a pin of net6782
lies in a gcell over a macro`, raised where the stage writes new guides
round the macros for a net at a router violation. net6782 joins three
memories' `A_ADDR[5]` pins, which lie on the memories' edges and so inside
gcells that the memories touch.

The worst path ended in `_16827_`, an `sg13g2_xor2_1` (the kit's only
xor2), which drove 0.171 pF of wire over 490 um to its one load, the
`sg13g2_nor2_2` ahead of the register, at 2.25 ns of slew and 1.79 ns of
delay at slow; sizing had no larger cell, and useful skew wanted eight
buffers. The stage now opens the gcells of a net's own pins to its new
guides, gives those guides from its first round to every net at the input's
router violations (the functional and scan ECOs had left net6782 at the
same Metal5 shorts), keeps a net's old guides where no path is found, and
puts an `sg13g2_buf_4` beside a gate of drive 1 on a failing setup path
that drives more than 0.05 pF of wire. It runs up to three rounds.

Run again by make from the scan ECO's database (1,779 s), the stage ran
two rounds:

.. code-block:: text

   8_eco_fix_before: worst slack max -0.659 tns max -0.919 worst slack min 0.052 tns min 0.000
   8_eco_fix: long wire: _16827_/X drives 0.1707 pF of wire on a path at -0.662 ns, a buffer at (2479.11, 1271.94) drives its 1 loads
   8_eco_fix: long wire: _13857_/Y drives 0.0892 pF of wire on a path at -0.055 ns, a buffer at (2544.72, 1290.87) drives its 1 loads
   8_eco_fix: net6782 takes 133 gcells of new guides round the macros
   8_eco_fix: round 1: 49 cells added, resized or moved, 146 nets rerouted
   8_eco_fix: 0 router violations
   8_eco_fix: worst slack max -0.103 tns max -0.186 worst slack min 0.052 tns min 0.000
   8_eco_fix: skew: u_estimator.u_result.u_divider.low_borrow at -0.103 ns, 2 buffers ahead of its clock pin (1.937 ns launched, 0.187 ns hold)
   8_eco_fix: skew: u_estimator.u_result.u_divider.low_difference[13] at -0.083 ns, 2 buffers ahead of its clock pin (6.002 ns launched, 0.195 ns hold)
   8_eco_fix: round 2: 5 cells added, resized or moved, 40 nets rerouted
   8_eco_fix: 0 router violations
   8_eco_fix: worst slack max 0.059 tns max 0.000 worst slack min 0.052 tns min 0.000
   8_eco_fix_scan: worst slack max 0.162 tns max 0.000 worst slack min 0.052 tns min 0.000

The bypass of detoured clock delay cells and the move of slow clock leaves,
written for run F17, found nothing to change. The final stage took 81 s.

The partition, built again by make in the same build, equals run F18: its
LEF and its three Liberty views are byte for byte the committed ones, and
its whole sign-off run (signoff 1.6d, --record) gives SIGNOFF PASS with 29
checks and the same figures (setup +0.095553 ns, hold +0.087853 ns,
49.776 mW).

The top's steps of `make signoff` then ran one by one on this build. The
views from sign-off's extraction alone (`--only parasitics`) were copied to
views/ and the whole sign-off run (signoff 1.6d, --record, 105 minutes, of
them 6,298 s for drc) gave SIGNOFF OPEN with 30 checks passed, the
gate-level `tool:` row the only open check (runs/signoff_tic_top_f18.txt,
runs/signoff.csv). The views built again from the whole run equalled
those from the extraction alone.

.. list-table::
   :header-rows: 1

   * - check
     - run F18, top
   * - sign-off setup and hold, both modes, three corners
     - +0.059 ns, +0.052 ns
   * - power at the workload, typical corner
     - 236.2 mW, the partitions 4 x 49.78 mW
   * - static drop, worst rail
     - 0.195% (2.34 mV), `VSS`
   * - cells and macros over the core (sign-off)
     - 85.1%
   * - utilization at the start of placement (floorplan check)
     - 56.0% against 52%, the listed miss
   * - flat timing, `func` at slow
     - pass, setup +0.059 ns, hold +0.188 ns
   * - flat timing, `func` at fast
     - pass, setup +0.864 ns, hold +0.052 ns
   * - flat timing, `scan` at slow
     - pass, setup +3.681 ns, hold +0.188 ns
   * - flat timing, `scan` at fast
     - pass, setup +4.034 ns, hold +0.052 ns
   * - `clk_core` skew across the block, slow and fast
     - 0.762 ns and 0.396 ns (limit 0.8 ns)
   * - per-lane spread, slow and fast
     - at most 0.301 ns and 0.114 ns (limit 0.350 ns)
   * - gate-level stand-in, final netlist, three seeds
     - 35 of 36 runs pass, all but `registers` at seed 3 (listed)
   * - stricter antenna check
     - fails, 10 gate inputs at cumulative metal ratios of 220.3 to 272.5
       (runs/antenna_strict_f18.txt), listed
   * - scan shift simulation, four-state check, floorplan checks
     - pass, the top's utilization open as listed
   * - model check, four sessions
     - pass, largest difference 0.089 ns (DSP and scan outputs at slow)

The model check of the views so built failed in `func` at slow: the
converter pins' setup in the top's `func` models read 0.226 to 0.231 ns
earlier than flat timing (tolerance 0.145 ns), while every other group and
session passed. Those models were written in openroad with each partition
as its Liberty view, whose check values are timed at the 0.5 ns slew that
bounds every data input; the converter pins see far less. The `func`
models are now written like the `scan` models, by OpenSTA through the
netlists and sign-off parasitics of both levels, with the partition's own
exceptions applied to each instance as flat timing applies them. Built
again (`make views VIEWS_RUN=F18`), they differ from flat timing by at
most 0.012 ns at the converter pins and 0.089 ns anywhere, and the model
check passes in all four sessions. The `scan` models and the partition's
views came out unchanged. The new `func` models were committed after the
whole sign-off run, which had judged the former ones; sign-off's `rebuilt`
check, run again alone (`--only rebuilt`), passes on them.

The two kinds of path that flat timing failed in run F17, as named by
each session of flat timing on run F18:

.. code-block:: text

   NOTE func slow_1p08V_125C: partition clock-gate enables, 56 pins: worst slack 2.087 ns, cfg_sel[2]/Q to u_quad2/u_registers.g_lane[1].u_gain_gate.u_cell/GATE
   NOTE func slow_1p08V_125C: fall_toggle reset, 4 pins: worst slack 1.643 ns, u_quad3/u_capture.u_reset_sync.stage2/Q to u_quad3/fall_toggle/RESET_B
   NOTE func fast_1p32V_m40C: partition clock-gate enables, 56 pins: worst slack 5.246 ns, cfg_sel[3]/Q to u_quad3/u_registers.g_lane[1].u_gain_gate.u_cell/GATE
   NOTE func fast_1p32V_m40C: fall_toggle reset, 4 pins: worst slack 2.579 ns, u_quad3/u_capture.u_reset_sync.stage2/Q to u_quad3/fall_toggle/RESET_B
   NOTE scan slow_1p08V_125C: partition clock-gate enables, 56 pins: worst slack 16.656 ns, rst_core_n to u_quad1/u_registers.g_lane[2].u_gain_gate.u_cell/GATE
   NOTE scan slow_1p08V_125C: fall_toggle reset, 4 pins: no timed path
   NOTE scan fast_1p32V_m40C: partition clock-gate enables, 56 pins: worst slack 21.092 ns, rst_core_n to u_quad3/u_registers.g_lane[0].u_skew_gate.u_cell/GATE
   NOTE scan fast_1p32V_m40C: fall_toggle reset, 4 pins: no timed path

In `func` at slow the clock-gate enables' worst path now starts at a top
configuration register, and every path from `core_rst_n` to them has at least
2.087 ns to spare, against -0.316 ns in run F17. In `scan`,
`fall_toggle`'s reset is held off by `test_mode`, so the recovery check
that failed by 3.680 ns in run F17 no longer exists.
