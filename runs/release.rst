Release 1.0
===========

Release 1.0 of the skew-correction datapath is commit 9c8fa2b (tag
`v1.0`). It rests on run R1: one `make signoff` from a clean checkout of
that commit, with an empty build folder, on this project's build machine
(15 cores, eight threads for each flow), started at 14:31 UTC on
2026-12-26. The run rebuilt both levels from the committed files, signed
off each level as a whole run with `--record` (signoff 1.6d), built the
hand-off views, and ran the project's own checks.

**The partition `tic_quad` is signed off (SIGNOFF PASS). The top `tic_top`
is SIGNOFF OPEN**: 29 checks pass and the one open check is gate-level
simulation, a `tool:` row of `signoff/pending`, for which the project's own
gate-level run stands in. So release 1.0 carries open items (below), and
the top is not signed off in the command's sense.

Run R1
------

`make signoff` writes build/signoff_summary/summary.txt. Its lines, with
the time of each step (steps run side by side, as `make signoff` in the
README describes):

.. list-table::
   :header-rows: 1

   * - step
     - outcome
     - time (s)
   * - `synth_tic_quad`
     - ok
     - 32
   * - `flow_tic_quad`
     - ok
     - 2,079
   * - `signoff_tic_quad`
     - ok: SIGNOFF PASS, 28 passed
     - 823
   * - `synth_tic_top`
     - ok
     - 14
   * - `gate_sim_synth`
     - ok: 4 of 4 runs pass
     - 8,277
   * - `route_tic_top`
     - ok
     - 13,892
   * - `flow_tic_top`
     - ok
     - 47
   * - `parasitics_tic_top`
     - ok
     - 61
   * - `views_extracted`
     - ok
     - 366
   * - `signoff_tic_top`
     - FAIL: SIGNOFF OPEN, 29 passed, open: gatesim
     - 3,712
   * - `gate_sim_final`
     - FAIL: 3 of 4 runs pass, `commit_window` timed out
     - 6,414
   * - `floorplan_tic_quad`
     - ok
     - 2
   * - `floorplan_tic_top`
     - ok
     - 2
   * - `xcheck`
     - ok
     - 37
   * - `scan_shift`
     - ok
     - 472
   * - `views`
     - ok
     - 449
   * - `flat_timing`
     - ok
     - 293
   * - `model_check`
     - ok
     - 377

Wall time 20,399 s (5.7 hours), from 14:31 to 20:11 UTC. `make signoff` counts a level's step as ok only on
SIGNOFF PASS, so `signoff_tic_top` reads FAIL and `gate_sim_final` fails
(below); the run ends with exit status 1.

The top's stages took, in seconds: floorplan 1, pdn 3, global placement
18, placement 82, clock tree 105, global route 2,055, detailed route
4,609, functional ECO 4,690, scan ECO 832, fix stage 1,497 and the final
stage 47, beside the partition's flow and the simulations of the
synthesized netlists.

Both levels came out byte for byte equal to the databases from which the
records of run F15 were made: the top's fix-stage and final databases,
final netlist and GDS, and the partition's final netlist and GDS (MD5
compared). Every committed view under views/ equals the view that run R1
built (`cmp`), and sign-off's `rebuilt` check passes at both levels.
`runs/signoff.csv`, as `--record` wrote it in run R1, equals the committed
file, so the figures recorded for run F15 stand for run R1 too.

Sign-off's `lock` check reads N/A in run R1, since no locked limits stood
beside that checkout. The copy under signoff/ was compared with the locked
limits by `signoff lock` in the working tree after the run: LOCK PASS,
none of the two locked files missing or changed.

The partition
-------------

Whole run (runs/signoff_tic_quad_r1.txt): SIGNOFF PASS, 28 checks passed;
not applicable: lock, frozen, macros, levels, faults, record. Figures:
setup slack +0.106 ns, hold slack +0.075 ns, 14,250 timed endpoints, 30,834
synthesized cells, cell area 503,760 um2, power 49.08 mW at the workload
and the typical corner.

The top
-------

Whole run (runs/signoff_tic_top_r1.txt): SIGNOFF OPEN, 29 checks passed,
among them routing, drc, lvs, antenna, slack in both modes at every
corner, clocks, electrical, ir, power, equivalence and `rebuilt`; open:
gatesim; not applicable: lock, frozen, faults, record. Figures: setup
slack 0.000 ns, hold slack +0.043 ns, 20,526 timed endpoints, 14,637
synthesized cells, cell area 523,750 um2, wire length 3.199 m, power
232.04 mW.

Own checks in run R1:

- flat timing (`make flat-timing`): PASS in all four sessions. Per-lane
  spread at most 0.293 ns at slow and 0.112 ns at fast (limit 0.350 ns);
  `fwd_clk` insertion 1.109 ns; `clk_core` insertion 3.879 ns from the pin
  and at most 1.310 ns inside a partition; skew 0.162 ns inside a
  partition, and across the block 0.789 ns at slow and 0.436 ns at fast
  (limit 0.800 ns);
- model check (`make model-check`): PASS in all four sessions, 44 groups,
  largest difference +0.095 ns against a tolerance of 0.145 ns;
- gate-level stand-in: on the synthesized netlists `calibration` 2,724 s,
  `cal_guards` 2,852 s, `cal_reject` 2,717 s and `commit_window` 4,344 s,
  all pass; on the final netlists `calibration` 4,012 s, `cal_guards`
  4,443 s and `cal_reject` 3,906 s pass, and **`commit_window` failed: it
  timed out at the script's 90 minute limit**. It had passed on the same
  netlists in run F15 in 5,257 s, 143 s under that limit, and in run R1 it
  ran beside the top's sign-off and other simulations. Its outcome in run
  R1 is unknown, and it counts as failed;
- scan shift through all 20 chains of the top (1,291 cycles), the
  four-state reset check of the synthesized netlists, and the floorplan
  checks of both levels: pass.

Open items
----------

Release 1.0 carries these open items, each also in the README and the
integration notes:

- **Gate-level simulation of the top** is an open `tool:` row of
  `signoff/pending`. The command's own gate-level build fails the four
  calibration tests on both netlists (run R1 as in runs F14 and F15; its
  other eight tests pass there). The project's own gate-level run stands
  in for those four tests. In run R1 it passed all four on the
  synthesized netlists and three on the final ones; `commit_window` on the
  final netlists timed out at 90 minutes (it passed there in run F15 in
  5,257 s). The stand-in's run limit is raised to 150 minutes after the
  release, and that test has not been run again.
- **The stand-in shows no reset.** In the full netlist, Verilator's model
  of the kit's flop primitive holds its state with the reset asserted, so
  the stand-in fails `resets`, and its runs start from Verilator's
  all-zero state (Own checks, cause of the `resets` failure). Of
  the testbench's twelve tests, the stand-in has run eight on the final
  netlists of run F15 (`frame` timed out at 90 minutes, three unfinished or
  not run) and only the four calibration tests on the synthesized ones.
- **`clk_core` skew across the block** passes at slow with 11 ps to spare
  (0.789 ns against 0.800 ns). The registers and partition flops alone
  spread 0.670 ns, over the plan's budget of 0.6 ns.
