Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each finding below was shown by a worked failing case. The plan was changed
for every finding, and no requirement was eased. R11 and R12 came from a
later reading of the plan's elastic buffer and release, and were each shown
failing on the RTL by the run named before the fix. R14 to R20 came from a
review of the memory column that replaced the row of memories above the
partitions, worked from the requirements and the plan alone. Where a row
says open, the fault stands and the fix is closure work. The last column names the
testbench run (`+test=NAME` of the top-level testbench) or the flow run that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 8 buffer entries, a read 2 to 3 cycles after the latest write
       and a drift check that re-based every frame, a writer could drift
       until a word was read one period after its write with no slack, or
       was overwritten before it was read, with no slip reported.
     - high
     - 16 entries, read 5 to 6 cycles after the latest writer at release,
       expected place fixed at release, slip beyond one cycle of
       synchronized doubt (plan, Elastic buffer depth and slip window).
     - `phases` (drift up to the limit, every word checked), `slip` (drift
       beyond it)
   * - R2
     - A frame marker one slot early or late passed a check of plus or minus
       one cycle in `clk_core`, so four sub-ADCs carried the wrong slot with
       `dsp_valid` high.
     - high
     - Exact frame check against a free-running 32-slot counter in each
       forwarded-clock domain, frame error on its own synchronizer into
       `eb_slip`, relock.
     - `frame` (each marker fault, and the frame restarted at another slot
       on all quads)
   * - R3
     - `rst_adc_n` alone in mid-traffic left the read side running, so
       `dsp_valid` stayed high over data that was never captured.
     - high
     - `adc_rst_n` synchronized into `clk_core` too and raising `eb_slip`
       while low; `dsp_valid` drops in the next cycle and the quads are
       released again after two good markers.
     - `resets`
   * - R4
     - A one-cycle commit switched offset and gain and the skew for
       different slots, so several output words mixed two coefficient sets.
       A host commit during calibration could mix two measurements.
     - medium
     - The commit travels with its slot to each stage that uses a
       coefficient; the estimator owns the shadow sets and the commit while
       it runs; the boundary samples are stated in the interface
       specification.
     - `registers` (commit at every cycle offset), `calibration` (host
       writes dropped), `commit_window` (shadow writes right after a commit,
       before and after release, and after the estimator's commit)
   * - R5
     - A tone at DC or at a sub-ADC's Nyquist frequency (`K` = 256), a
       missing tone, or a slip during capture gave degenerate phases, a zero
       divisor and wild gains, which were committed to every lane.
     - high
     - `K mod 256 = 0` refused, capture abandoned on a slip, magnitude,
       gain and skew checks before any write, nothing written on failure.
     - `calibration`, `cal_guards`, `cal_reject` (one sub-ADC fails, then a
       host commit of one offset)
   * - R6
     - Gain as signed Q1.15 could not hold 1.0 or more, though half the
       sub-ADCs need a gain above 1.
     - high
     - Gain unsigned Q1.15 (0 to 2), trimmed result saturated to 14 bits.
     - `workload` (gains 0.97, 1.0, 1.03 and full-scale runs against the
       model), `registers`
   * - R7
     - The first word after a release, and after every realignment, used
       exchange history from slots that were never read, with `out_valid`
       high.
     - medium
     - A valid bit on every exchange link; a quad's `out_valid` needs its
       own and both neighbours' valid bits.
     - `slip` and `frame` (output compared from the first valid word after
       realignment)
   * - R8
     - The frame pin, captured on the rising edge only, was constrained
       against the opposite edge like the DDR data, which left its hold
       check half a period optimistic.
     - high
     - Frame pin constrained against the rising edge, window 1.3 to 5.973
       ns, and its flop reported in the per-lane spread.
     - Sign-off timing at `fast_1p32V_m40C` and the spread report (first
       full pass)
   * - R9
     - The memory A row, at the macro's width of 596.48 um, could not sit
       centred over 560 um partitions without overlap, and ran into the
       memory B column.
     - medium
     - Row at the macro's pitch plus 10 um from the west edge of quad 0;
       memories B at the east edge below the row.
     - Floorplan check in CI (macro positions, overlaps, orientation) and
       the placed picture
   * - R10
     - The 40 um strip west of quad 0 would have held the whole register
       port and the wrap link's stages, at 70 to 86% utilization.
     - medium
     - Only the `clk_reg` handshake, its synchronizers and the port buffers
       stay in the strip; decode, arbiter and wrap stages move to the
       channel above quad 0.
     - Floorplan check (utilization by region) and placement congestion
   * - R11
     - With all quads released, `fwd_clk1` stopped while `rst_adc_n` stayed
       high. Quad 1 raised no frame error and had no marker to check, so the
       read ran on over its last 16 entries and `dsp_valid` stayed high on
       stale samples.
     - high
     - Each quad watches a rising-edge and a falling-edge toggle of its
       forwarded clock in `clk_core`. Two cycles without a change of either
       raise `eb_slip` and hold `eb_ready` low until the clock runs again
       (plan, Elastic buffer depth and slip window).
     - `clock_stop` (one edge of every forwarded clock at `clk_core`'s edge
       with alternating jitter of 1 ps, first the rising and then the
       falling edge; stops low of 200, 64, 45 and 3 cycles, stops high of
       200 and 3 cycles, and short stops swept across a release)
   * - R12
     - `rst_core_n` alone cleared the `clk_core` side of the toggle
       synchronizers. With a frame error toggle at 1 the end of the reset
       counted a frame error and set FRAME_ERROR in a quad with no fault. A
       frame toggle at 1 gave a false `eb_frame`, which only a settling count
       in the release controller kept from releasing.
     - medium
     - The toggle synchronizers and their edge registers are left out of the
       core reset, and the settling count is removed. Power-up needs both
       resets together (interface specification, Resets).
     - `core_reset_frame` (core reset released at every fourth slot of two
       frames, after a frame error on quad 2)
   * - R13
     - The exchange links had their pins on the partitions' side edges while
       their retiming registers stand in the channel above. Each link
       climbed a 20 um channel and came back down, so one channel carried
       four links of 43 wires on about 83 upright tracks, a fault that only
       top-level routing would have shown after the partition was hardened.
     - high
     - The exchange pins move to the two ends of the partition's north edge,
       the west link in its west quarter and the east link in its east
       quarter, and the channel above carries them in its track budget
       (plan, Floorplan).
     - Floorplan check (`pins_north_west_quarter`,
       `pins_north_east_quarter`) and the top's global routing
   * - R14
     - Memory A of each quad stood in a row above the 66 um channel. The row
       closed Metal1 to Metal4 over most of the band above the partitions,
       four memories' read and write buses crossed the die to the
       estimator, and the top's global routing overflowed by 76,889 after
       the clock tree (run F1).
     - high
     - All eight memories stand in a column at the east edge in facing
       pairs. Only the read registers take cells in the gap between a pair,
       and the register port's and the output registers are fixed before
       placement (plan, Memory placement).
     - Floorplan check (`memory_pins`, `keep_out_memory`) and the top's
       global routing (runs/closure.rst)
   * - R15
     - A die-wide Metal5 strap pitch reaches the memories' `VDD!` pins only
       in the 38.8 um band on their pin side when the pitch is 36 um or
       less, and `VDDARRAY!` must join VDD.
     - medium
     - Already handled. The memories have their own grid with Metal5 straps
       at a 20.16 um pitch over each instance, and `VDDARRAY!` is connected
       to VDD (plan, Power and layers).
     - The grid stage's own check (every supply pin connected) and sign-off
       `grid`
   * - R16
     - With the output registers at 4.3 ns of clock latency, a 3.3 ns
       output delay counted from the clock pin leaves 1.2 ns too little.
     - medium
     - Wrong as stated, because port budgets count from the mean clock
       arrival at the registers (plan, Port budgets). The insertion delay
       limit of 4.6 ns still binds those registers.
     - Sign-off `slack` (output setup) and the flat timing's insertion
       figure
   * - R17
     - The wrap link from quad 0 to quad 3 has no register in the top, so
       about 2.3 to 2.6 mm of wire, 5% derates on two clock paths and any
       skew between the partition pins share 1.45 ns, with at most
       +0.05 ns left.
     - medium
     - Closed without a change. The partition's timing model, not its port
       budget, times the link at the top, and run F8's sign-off reads
       +2.495 ns of setup at slow on it (`u_quad0/xw_out[37]` to
       `u_quad3/xe_in[37]`), well above the 0.2 ns that would have called
       for a re-budget or a top stage.
     - Sign-off `slack` of the top on the wrap link
   * - R18
     - A forwarded-clock tree of 2.5 ns inside the partition, against a data
       path of one buffer, would break hold at the capture flops by about
       1.3 ns. The spread limit alone does not catch it.
     - medium
     - The clock budget table caps `fwd_clk` minus data arrival at the
       capture flops at -0.5 to 1.0 ns from the block pin (plan, Clocks),
       and the capture flops are fixed over their pins. The flat timing
       script checks the cap for every lane at both corners. On run F8's
       routed views every lane is within it in both modes: clock minus data
       from 0.534 to 0.883 ns at slow and from 0.254 to 0.393 ns at fast.
     - Flat timing (`clock minus data`), sign-off `slack` of the partition
       (hold at `adc_data*`)
   * - R19
     - The `clk_core` trunk climbs 1,190 um in the channel between quads 1
       and 2, which holds no cells, so the tree builder cannot place a
       buffer in it.
     - low
     - The own distribution (`flow/clock_top.tcl`) runs one unbuffered
       trunk wire up the channel from a root buffer under quad 1 to a tap
       in the band. Run F8's sign-off passes `clocks`, which reads the
       slew at every clock pin.
     - Sign-off `clocks` (slew at the clock pins)
   * - R20
     - The plan's partition height, 1391.04 - 18.9 - 196.12 = 1176.02 um,
       disagrees with the frozen 1171.80 um.
     - low
     - The width is rounded up to the site grid and the core height then
       follows from the area, which the plan now states.
     - Floorplan check of the partition
   * - R21
     - Lanes 1 and 2 of a partition feed both exchange links from one
       register, which stood between the two north corners with a long
       wire on one side (run F4: setup -0.013 ns into `xe_out[17]`, output
       setup -0.037 ns at `xe_out[3]`).
     - medium
     - The flow clones each shared register, so that each link port has
       its own (plan, Registers placed by the flow).
     - Sign-off `slack` and `equiv` of the partition
   * - R22
     - The top's converter pin buffers were legalized off their pins when
       repeaters filled the row under quad 2 (run F4: lanes 2 and 3 at
       0.464 and 0.521 ns).
     - high
     - The buffers are fixed at their pins and the rest of the row is
       blocked. Repeaters dropped over a partition still need up to 1,200 um
       of vertical legalizing reach, because the row under it is closed.
       In run F8 every lane is within 0.293 ns at slow and 0.112 ns at
       fast.
     - Flat timing (lane spread)
   * - R23
     - Later RTL changes grew the top's cells inside the frozen outline, and
       the floorplan script derived a larger die from them.
     - medium
     - The outline is held at the frozen size. The top then starts at 55.9%
       against 52%, which the floorplan check (2 points either side of the
       target) fails, and the miss stands in signoff/pending. Open.
     - Floorplan check, the lock's `die_area_um2` goal
   * - R24
     - Repeaters of the memory buses were legalized into the gap of another
       pair, and the ECO's incremental route reroutes a net only when its
       pins move, so their nets kept the guides over a memory's pin row
       under the macro grid's Metal5 strap (run F7: five shorts to VDD).
     - high
     - The top's fix stage moves every such repeater into the gap of its
       loads (plan, ECO flow). Run F8 has no router violation, and routing
       and lvs pass.
     - Sign-off `routing` and `lvs` of the top
   * - R25
     - Timing repair in an ECO times the nets that it changes with no wire,
       so it reported paths met that missed after routing (run F7: setup
       -0.033 ns), and its estimate missed nets that detour round the
       memory column (slew at `A_ADDR[0]` of pair 0).
     - medium
     - The fix stage sizes gates and drivers only, so every wire stays as
       extracted while it times its own changes. Run F8 reads setup
       +0.078 ns and no electrical miss.
     - Sign-off `slack` and `electrical` of the top
   * - R26
     - The memories' clock lead of 0.75 ns at slow, which the clock budget
       gives them for the hold of `A_DIN`, makes them the earliest
       `clk_core` sinks, and skew across the block reads 1.081 ns against
       0.8 ns (run F8; 0.495 ns without the memories).
     - medium
     - The memories lead by 0.35 ns at slow and 0.16 ns at fast, delayed
       on the first buffer of their own tree below the data gate, and hold
       repair takes the rest of their hold on the data side (plan, Clocks).
       Run F15 reads 0.789 ns at slow and 0.436 ns at fast against
       0.8 ns.
     - Flat timing (`clk_core` skew across the block)
   * - R27
     - The kit's Liberty gives the `D` checks of a scan flop no condition on
       `SCE`, so flat timing in scan shift times `D` pins that shift never
       captures (run F8: 268 of 272 hold misses).
     - low
     - The flat timing script sets those checks aside on every scan flop
       whose `SCE` the mode's constants hold at 1, and fails on any scan
       flop that they do not hold. Run F15's flat timing has no miss in
       `scan`.
     - Flat timing (`scan` hold)
   * - R28
     - A register write waits for `reg_ack` with its done level already in
       `clk_reg`, and `rst_core_n` is asserted just before the `clk_reg`
       edge that would acknowledge it. The core reset cleared a reset
       synchronizer in `clk_reg` at once, and its output was data to both
       `reg_ack` and the request level, so the two could take different
       values at that edge: an acknowledge with the request still pending,
       the access made again after the reset, and the next request lost.
     - high
     - The core side's state crosses into `clk_reg` as a level on a
       two-flop synchronizer, low from the core reset until 16 `clk_core`
       cycles after it, so both registers read one synchronized value.
       `reg_ack` can still rise within two `clk_reg` periods of the
       assertion for an access performed before it (interface
       specification, Where requests meet).
     - `resets` (core reset swept across a transfer) and sign-off
       `crossings` of the top, whose entries no longer list a reset
       crossing into `clk_reg`
