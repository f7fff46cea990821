Runs
====

Every run that decided something, at the slow corner (`slow_1p08V_125C`)
with 5% derates and 200 ps setup uncertainty. Runs P1 to P4 stop at
placement, with ideal clocks and parasitics estimated from placement. Run F1
is the first full pass, whose figures are from the flow's report on
extracted parasitics where the level was routed, with hold at
`fast_1p32V_m40C`. Cells are the synthesized count without the buffers that
ABC adds. Sign-off reads the partition's slack lower than the flow's own
report (F2: setup -0.190 ns, scan hold -0.144 ns; F3: setup -0.265 ns),
because it extracts again and times both modes at three corners. Run F3 is
the first closure run. The records are in placement.rst,
trial_netlist.rst, first_pass.rst and closure.rst.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - P1
     - `tic_quad`
     - placement
     - -2.70
     - -753.2
     - not run
     - not run
     - not run
     - 28,043
     - 373,065
   * - P1
     - `tic_top`
     - placement
     - -5.55
     - -999.8
     - not run
     - not run
     - not run
     - 12,538
     - 260,992
   * - P2
     - `tic_quad`
     - placement
     - -0.40
     - -5.51
     - not run
     - not run
     - not run
     - 26,855
     - 368,136
   * - P2
     - `tic_top`
     - placement
     - -2.81
     - -134.8
     - not run
     - not run
     - not run
     - 12,982
     - 281,085
   * - P3
     - `tic_quad`
     - placement
     - -0.05
     - -0.11
     - not run
     - not run
     - not run
     - 26,855
     - 368,136
   * - P3
     - `tic_top`
     - placement
     - -1.51
     - -15.83
     - not run
     - not run
     - not run
     - 12,982
     - 281,085
   * - P4
     - `tic_quad`
     - placement
     - -0.05
     - -0.11
     - not run
     - not run
     - not run
     - 26,855
     - 368,136
   * - P4
     - `tic_top`
     - placement
     - -0.33
     - -4.60
     - not run
     - not run
     - not run
     - 13,120
     - 273,259
   * - F1
     - `tic_quad`
     - GDS and sign-off
     - +0.054
     - 0.00
     - +0.043
     - 0
     - 0
     - 26,918
     - 368,711
   * - F1
     - `tic_top`
     - global route, stopped
     - -2.05 (after the tree)
     - -67.1
     - met
     - 76,889
     - not run
     - 13,091
     - 272,705
   * - F2
     - `tic_quad`
     - GDS and sign-off
     - +0.018
     - 0.00
     - +0.058
     - 0
     - 0
     - 26,918
     - 368,711
   * - F3
     - `tic_quad`
     - GDS and sign-off
     - -0.066
     - -0.371
     - +0.052
     - 0
     - 0
     - 26,918
     - 368,711
   * - F4
     - `tic_quad`
     - GDS and sign-off
     - +0.118
     - 0.00
     - +0.088
     - 0
     - 0
     - 26,918
     - 368,711
   * - F4
     - `tic_top`
     - GDS and sign-off
     - -1.562
     - -19.55
     - -0.225
     - 571
     - 1,424
     - 13,091
     - 272,705
   * - F6
     - `tic_top`
     - functional ECO; final and sign-off outside make (closure.rst, run F6)
     - -3.285
     - -45.77
     - -0.191
     - 0
     - 0 router violations; 90 drc markers
     - 13,825
     - 293,508
   * - F7
     - `tic_top`
     - GDS by make and sign-off (closure.rst, run F7)
     - -0.033
     - -0.035
     - +0.032
     - 0
     - 10 router violations; sign-off: 5 Metal5 shorts, drc passes
     - 13,825
     - not measured
   * - F8
     - `tic_top`
     - run F7 with the fix stage after its ECO; GDS by make and sign-off (closure.rst, run F8)
     - +0.078
     - 0.000
     - +0.031
     - 0
     - 0 router violations; sign-off: routing, lvs and drc pass
     - 13,825
     - not measured
   * - F9
     - `tic_top`
     - clock tree; global routing stopped by hand after about two hours in antenna repair under congestion (closure.rst, run F9)
     - +0.006 (tree)
     - 0.000
     - +0.031
     - 0 at the first route, congestion after repair
     - not run
     - 13,825
     - not measured
   * - F10
     - `tic_top`
     - detailed routing, 64 passes to 12 router violations, then stopped in its first antenna round; RTL not adopted (closure.rst, run F10)
     - -0.132 (global route)
     - -0.266
     - -0.073
     - 2 at the first route
     - 12 router violations
     - not measured
     - not measured
   * - F11
     - `tic_top`
     - run F8's design rebuilt by `make signoff`; stopped in detailed routing to give its cores to run F12 (closure.rst, run F11)
     - -0.204 (global route)
     - -0.471
     - -0.034
     - 0
     - not run
     - 13,825
     - not measured
   * - F12
     - `tic_top`
     - write word through a latch; GDS by make, sign-off without drc: SIGNOFF FAIL on setup and four `A_DIN` slews; RTL not adopted (closure.rst, run F12)
     - -0.442 (sign-off)
     - -0.541
     - +0.047 (flow)
     - 0
     - 0 in sign-off's routing check
     - 14,175
     - not measured
   * - F13
     - `tic_top`
     - trial: latches over their pins with their own clock taps; global routing, then stopped (closure.rst, trial F13)
     - -0.501 (global route)
     - -0.932
     - -0.161
     - 0
     - not run
     - 14,175
     - not measured
   * - F14
     - `tic_top`
     - DFT sums in three parts, latches over their pins with a lead of their own; fix stage with useful skew and memory pin buffers; SIGNOFF OPEN, only the gatesim tool row (closure.rst, run F14)
     - 0.000 (sign-off)
     - 0.000
     - +0.038 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 14,216
     - not measured
   * - F15
     - `tic_top`
     - run F14's scan ECO database through the fix stage with the rule for detoured clock delay cells; SIGNOFF OPEN, only the gatesim tool row; flat timing passes every target (closure.rst, run F15)
     - 0.000 (sign-off)
     - 0.000
     - +0.043 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 14,216
     - not measured
   * - R1
     - both
     - release 1.0: `make signoff` from a clean checkout of commit 9c8fa2b with an empty build folder; both levels byte for byte equal to run F15's databases; partition SIGNOFF PASS, top SIGNOFF OPEN with only the gatesim tool row (release.rst)
     - 0.000 (sign-off, top)
     - 0.000
     - +0.043 (sign-off, top)
     - 0
     - 0 (sign-off drc)
     - 14,216
     - not measured
   * - A1
     - `tic_top`
     - trial, outside the flow: 14 antenna diodes on run R1's fix-stage database at the partitions' and a memory's edges, with the kept clock rules' nets routed again; the stricter antenna check leaves 2 of the 13 gate inputs and finds 1 new, and flat timing reads `clk_core` skew across the block 0.802 ns at slow, so not taken into the flow (own_checks.rst, stricter antenna check)
     - 0.000 (stage)
     - 0.000
     - +0.043 (stage)
     - not measured
     - 0 router violations
     - 14,216
     - not measured
   * - F16
     - `tic_top`
     - trial: run R1's tree database through global and detailed routing with `EDGE_DIODES=1`, 1,365 antenna diodes at the partitions' and memories' edges; the stricter antenna check on the detailed-route database finds 8 gate inputs over 200, 2 over 220 (one a net that the flow's ECO repair takes); stopped in the first ECO stage (own_checks.rst, run F16)
     - -0.245 (global route)
     - -0.615
     - -0.041 (global route)
     - 0
     - 10 router violations
     - 14,216
     - not measured
   * - F17
     - `tic_quad`
     - the RTL with the forwarded clock watch on both edges, built by make from synthesis; SIGNOFF PASS, 29 checks, after the `scan_out` crossing entry was put first (design_fixes.rst, run F17)
     - +0.090 (sign-off)
     - 0.000
     - +0.086 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 26,918
     - 503,581
   * - F17
     - `tic_top`
     - first try, on run F17's partition views: first global route with no overflow after 100 extra rounds (43 min); the incremental route after repair left 142 gcells congested and antenna repair had not finished after 70 minutes, so the run was stopped and the top now routes every net again after repair (design_fixes.rst, run F17, top)
     - not reached
     - not reached
     - not reached
     - 0 (first route)
     - not reached
     - 14,260
     - not measured
   * - F17
     - `tic_top`
     - second try, every net routed again after repair: same first route; 27 gcells congested after the full route (24 of them zero-capacity edges in the memory column's gaps); antenna repair again gave up wide rules one net at a time and had not finished the stage after more than two hours, when the run was stopped (design_fixes.rst, run F17, top)
     - not reached
     - not reached
     - not reached
     - 0 (first route)
     - not reached
     - 14,260
     - not measured
   * - G1
     - `tic_top`
     - trial, outside make: run F17's clock tree database through global routing with the wide rule also off the 50 fanout nets of the estimator's data clock gate; first route with no overflow in 2 minutes, against 39 (design_fixes.rst, run F17, top)
     - not measured
     - not measured
     - not measured
     - 0 (first route)
     - not reached
     - 14,260
     - not measured
   * - F17
     - `tic_top`
     - third try, wide rule off the clock gate's fanout: first route as in trial G1; the full route after repair left 10 gcells over capacity in the memory column; antenna repair's reroute of its diodes' nets gave no log line for more than 30 minutes, when the run was stopped (design_fixes.rst, run F17, top)
     - -0.075 (repair)
     - not measured
     - -0.214 (repair)
     - 0 (first route)
     - not reached
     - 14,260
     - not measured
   * - G2
     - `tic_top`
     - trial, outside make: as the third try with the incremental route after repair; antenna repair's reroute stalled the same way and was stopped after more than 20 minutes (design_fixes.rst, run F17, top)
     - -0.075 (repair)
     - not measured
     - -0.214 (repair)
     - 0 (first route)
     - not reached
     - 14,260
     - not measured
   * - G3
     - `tic_top`
     - trial, outside make: as G2 with 5 congestion rounds for antenna repair, stalled the same way; the same antenna repair on its database in a new session ended in 10 seconds with no violation left, which the flow now does; slack from that session (design_fixes.rst, run F17, top)
     - -0.463 (stage)
     - -2.085
     - -1.150 (stage)
     - 0 (first route)
     - not reached
     - 14,260
     - not measured
   * - F17
     - `tic_top`
     - fourth try, antenna repair in a session of its own: global routing ended in 18 minutes with no antenna violation; detailed routing stood at 10,935 violations after five passes and was stopped; the antenna session had written the guides of the nets it routed again 2.7 um off the gcell grid, which the next try corrects (design_fixes.rst, run F17, top)
     - -0.463 (global route)
     - -2.085
     - -1.150 (global route)
     - 0 (first route)
     - 10,935 after five passes
     - 14,260
     - not measured
   * - F17
     - `tic_top`
     - fifth try, guides on the gcell grid: the same global routing; detailed routing at 9,957 violations after five passes, all but 60 in the strip about the partitions' north edge, most at the exchange's links near the quads' seams; stopped (design_fixes.rst, run F17, top)
     - -0.463 (global route)
     - -2.085
     - -1.150 (global route)
     - 0 (first route)
     - 9,957 after five passes
     - 14,260
     - not measured
   * - F17
     - `tic_top`
     - sixth try: the antenna session ends with every net routed again on the stage's grid origin, as runs F5 to F10 did through their fallback; global routing ended (2,259 s; 22 gcells over capacity, all in the memory column; 259 nets over the antenna ratio for the route stage); detailed routing, stopped at its start and run again by make from the saved global-route database: 64 passes to 13 violations, three antenna rounds, 9,551 s (design_fixes.rst, run F17, top; route_tic_top_f17_try6.txt)
     - -0.545 (global route)
     - -4.224
     - -0.900 (global route)
     - 0 (first route)
     - 43 router violations, Metal5 shorts over the memory column
     - 14,260
     - not measured
   * - F17
     - `tic_top`
     - sixth try, functional ECO by make (7,028 s, two rounds: 221 then 35 cells added or resized); figures of the functional mode at the stage (design_fixes.rst, run F17, top)
     - -0.083 (stage)
     - -0.142
     - +0.024 (stage)
     - not measured
     - 40 router violations, Metal5 shorts over the memory column
     - 14,260
     - not measured
   * - F17
     - `tic_top`
     - sixth try, scan ECO by make (2,882 s, 22 cells added or resized); figures of the scan mode at the stage (design_fixes.rst, run F17, top)
     - +0.248 (stage)
     - 0.000
     - +0.048 (stage)
     - not measured
     - 15 router violations, Metal5 shorts over the memory column
     - 14,260
     - not measured
   * - F17
     - `tic_top`
     - sixth try, fix and final stages by make (first form of the fix stage); sign-off (signoff 1.6d): SIGNOFF FAIL, 26 checks passed; routing and lvs failed on 3 Metal5 shorts of two nets with the memory grid, clocks on six read registers' clock-pin slew (0.242 ns at typical against 0.15 ns), and rebuilt because the run preceded the views (design_fixes.rst, run F17, top)
     - +0.010 (sign-off)
     - 0.000
     - +0.017 (sign-off)
     - not measured
     - 6 router violations; 3 shorts in sign-off
     - 14,260
     - 524,826 (cells, sign-off)
   * - F17
     - `tic_top`
     - sixth try, fix stage again from the scan ECO's database by make, with new guides for the two shorted nets and the slow clock leaf moved to its registers; final stage by make; sign-off (signoff 1.6d): SIGNOFF OPEN, 30 checks passed, only the gate-level `tool:` row open; flat timing fails at slow (`func` setup -0.316 ns, `scan` recovery -3.680 ns) (design_fixes.rst, run F17, top; signoff_tic_top_f17.txt)
     - +0.010 (sign-off)
     - 0.000
     - +0.017 (sign-off)
     - not measured
     - sign-off routing, drc and lvs pass; the router's report still lists 5, at places the nets' wires no longer reach
     - 14,260
     - 524,832 (cells, sign-off)
   * - F18
     - `tic_quad`
     - the RTL with the reset entry register and no test-mode reset on `fall_toggle`, built by make from synthesis; views merged from both modes, derated, at 0.5 ns input slew; SIGNOFF PASS, 29 checks (design_fixes.rst, run F18; signoff_tic_quad_f18.txt)
     - +0.096 (sign-off)
     - 0.000
     - +0.088 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 26,931
     - 505,760
   * - F18
     - `tic_top`
     - built by make from synthesis on run F18's partition views, twice from an empty build folder with equal figures up to global routing (no overflow, 1,229 and 1,234 s); in the second build detailed routing by make (10,858 s, 31 Metal5 shorts in one patch, 1 net over the antenna ratio), functional ECO (8,700 s, setup -1.141 to -0.659 ns, hold -0.075 to +0.052 ns, 35 router violations) and scan ECO (1,068 s, 5 router violations); the fix stage, changed after it stopped with an error in its second round, again by make from the scan ECO's database (1,779 s, two rounds, long-wire buffers and new guides round the macros, 0 router violations); final stage by make; sign-off (signoff 1.6d, --record): SIGNOFF OPEN, 30 checks passed, only the gate-level `tool:` row open; flat timing passes in both modes at slow and fast (design_fixes.rst, run F18, top; signoff_tic_top_f18.txt)
     - +0.059 (sign-off)
     - 0.000
     - +0.052 (sign-off)
     - 0
     - 0; sign-off routing, drc and lvs pass
     - 14,248
     - 525,889 (cells, sign-off)
