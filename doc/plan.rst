Plan of the skew-correction datapath
====================================

The block is built in IHP SG13G2 as a top level, `tic_top`, that places one
hardened partition, `tic_quad`, four times. Each quad captures four lanes of
its converter quad, buffers them into `clk_core`, trims them and applies the
Farrow skew correction. The top holds the estimator with its eight capture
memories, the register port, the release controller and the retiming of the
exchange and output buses. The ports, registers and arithmetic seen from
outside are stated in the interface specification. This document derives the
sizes, latencies and budgets, and gives the internal interfaces.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - names
   * - levels
     - `tic_top`, `tic_quad`
   * - modes
     - `func`, `scan`
   * - clocks in `func`
     - `clk_core`, `fwd_clk0` to `fwd_clk3` (`fwd_clk` inside `tic_quad`),
       `clk_reg`
   * - clock in `scan`
     - `test_clk`, 40 ns, on every clock port
   * - corners
     - `slow_1p08V_125C` (setup and hold), `fast_1p32V_m40C` (hold),
       `typ_1p20V_25C` (power)
   * - FIR size
     - `TAPS` in package `tic_pkg`, 7; `H = (TAPS-1)/2` lanes exchanged
       each way

Data path and latency
---------------------

Cycle numbers below are `clk_core` cycles counted from the cycle `R` in
which `eb_release` is high at the quads, for the slot read first after the
release (read count `k = 0`). Slot `k` follows `k` cycles later at every
stage.

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - cycle holding slot 0
     - contents
   * - capture
     - `fwd_clk`
     -
     - rising and falling flops at the pins; the buffer entry loads the
       14-bit slot word at the next rising edge
   * - buffer read
     - `clk_core`
     - R+1 (address), R+2 (register)
     - common read count in all quads; parity and over-range flags
   * - trim
     - `clk_core`
     - R+3, R+4
     - subtract and multiply; round and saturate to 14 bits
   * - exchange
     - `clk_core`
     - R+5, R+6, R+7
     - quad out register, top stage, quad in register; own lanes delayed
       alike
   * - Farrow
     - `clk_core`
     - R+8, R+9, R+10
     - derivative by shift and add; product with skew; sum, round,
       saturate, over-range
   * - output
     - `clk_core`
     - R+11, R+12, R+13
     - quad `out_data`, top retiming, top `dsp_data`

The buffer entry of a slot is written one forwarded-clock period after the
slot's first edge at the pins. Its frame toggle crosses a two-flop
synchronizer and a pulse register, so `eb_frame` rises 2 to 3 core cycles
after the write. The top raises `eb_release` one cycle after the latest
`eb_frame`, and slot 0 is registered out of the buffer two cycles later, 5 to
6 cycles after the latest write. From the pin edge that is 6 to 7 cycles,
and `dsp_data` follows 11 cycles after the read register, so the latency
counted from the latest quad's pin edge is 17 to 18 core cycles against the
bound of 24. Counted from each quad's own pin edge it is longer for a quad
whose clock leads, by its lead on the latest quad. After a realignment a
quad can lie up to the slip tolerance of 2 cycles from the others, and its
arrival can open the 4-cycle window, so the latency is then at most
18 + 2 + 4 = 24 cycles. The window must therefore not be wider than 4
cycles. Every sub-ADC of a slot leaves in the same word, since every quad
reads each slot in the same cycle and every lane passes the same stages.

Elastic buffer depth and slip window
------------------------------------

The release controller collects one `eb_frame` from every quad within a
window of 4 cycles, counted from the first of them, and releases in the cycle
after the last. At release the read register takes a word 5 to 6 cycles
after the latest quad wrote it. The quads' frame arrivals lie within one cycle of each other,
since the converter's quads share one sample clock, so the earliest writer
is at most 7 cycles ahead. Each quad records the place of its `eb_frame`
relative to the read count at release. A later arrival that lies more than
one cycle from that place raises `eb_slip`. The synchronizer adds up to one
cycle of doubt, so a writer can drift up to two cycles either way before the
slip. At that limit a word is held at least 3 cycles before it is read, and
the earliest writer is at most 9 entries ahead of the read, 7 short of
overwriting an unread entry in 16. The words therefore cross as held data,
qualified by the frame synchronizer, with a `set_max_delay` of one core
period on the buffer's read paths.

A stopped forwarded clock raises no frame error and brings no marker to
check, so each quad also watches two clock toggles, one that changes at
every rising edge of `fwd_clk` and one at every falling edge. A first
synchronizer stage whose input changes inside its aperture may resolve
either way in each cycle, so a rising edge that stays at `clk_core`'s edge
can leave the rising toggle looking unchanged in every cycle. The falling
edge then lies 45 to 55% of a period away from `clk_core`'s edge, so at any
phase a running clock changes at least one of the two toggles in every core
cycle. Two cycles without a change of either count as a stop. The last
change before a stop is the last rising edge for a clock stopped high and
the falling edge after it for one stopped low, and either way the
synchronizer, the two cycles, `eb_slip` and the output register take at
most 8 cycles from the first missing rising edge. The first entry that is
not written would have been written at that edge, and is read no sooner
than 3 cycles later and put on `dsp_data` 11 cycles after that, so
`dsp_valid` falls at least 6 cycles before a stale word could leave. A stop
of three periods or longer is always caught. A gap of two periods is caught
at some phases only and a gap of one never, so the converter must not stop
its forwarded clock for less than three periods.

The frame, frame error and clock toggle synchronizers and their edge
registers have no core reset, because a reset of the `clk_core` side alone
would otherwise turn a toggle at 1 into an event.

Internal interface of `tic_quad`
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - timing
   * - `fwd_clk`, `adc_frame`, `adc_data`
     - in
     - 1, 1, 28
     - as at the top
   * - `clk_core`
     - in
     - 1
     -
   * - `core_rst_n`
     - in
     - 1
     - synchronous to `clk_core`, active low
   * - `adc_rst_n`
     - in
     - 1
     - asynchronous, synchronized inside into `fwd_clk` and `clk_core`
   * - `xw_out`, `xe_out`
     - out
     - `14H+1`
     - registered, slot `k` in cycle R+5+k
   * - `xw_in`, `xe_in`
     - in
     - `14H+1`
     - registered inside, slot `k` expected in cycle R+6+k
   * - `raw_data`
     - out
     - 48
     - raw samples `{x3, x2, x1, x0}`, registered, slot `k` in cycle R+3+k
   * - `out_data`, `out_valid`
     - out
     - 52, 1
     - `{y3, y2, y1, y0}`, registered, slot `k` in cycle R+11+k
   * - `cfg_sel`, `cfg_write`, `cfg_addr`, `cfg_wdata`
     - in
     - 1, 1, 6, 16
     - one-cycle request; a write takes effect at the end of that cycle
   * - `cfg_rdata`
     - out
     - 16
     - the addressed register's value in the cycle after a selected read,
       0 otherwise; it is the OR of a read register in each lane, each 0
       unless its lane was read
   * - `cfg_commit`
     - in
     - 1
     - one-cycle pulse; the slot read in the next cycle is the first of the
       new set
   * - `eb_ready`
     - out
     - 1
     - level, registered; low while `fwd_clk` is stopped
   * - `eb_frame`
     - out
     - 1
     - one-cycle pulse, registered, per frame marker written
   * - `eb_slip`
     - out
     - 1
     - registered; high while the synchronized `adc_rst_n` is low or
       `fwd_clk` is stopped, and for one cycle on a failed arrival check or
       a frame error
   * - `eb_release`
     - in
     - 1
     - one-cycle pulse, all quads in the same cycle
   * - `test_mode`, `scan_en`, `scan_in`, `scan_out`
     - in, in, in, out
     - 1, 1, 4, 4
     - scan, outputs tied low until scan insertion

`xw_out` carries the valid bit and lanes 0 to `H-1`, lane 0 in bits 13:0 and
the valid bit in bit `14H`. `xe_out` carries lanes `4-H` to 3, lane `4-H` in
bits 13:0. `xw_in` is the west neighbour's `xe_out` and holds sub-ADCs `-H`
to `-1` relative to lane 0. `xe_in` is the east neighbour's `xw_out` and
holds sub-ADCs 4 to `3+H`. The valid bit of a slot is high when the quad was
released and had not slipped when it read the slot. A quad's `out_valid` is
its own valid bit and both neighbours' valid bits for that slot.

The top connects quad `q`'s `xe_out` to quad `q+1`'s `xw_in` and quad `q+1`'s
`xw_out` to quad `q`'s `xe_in` through one register, for `q` = 0 to 2. Quad
0's `xw_out` goes to quad 3's `xe_in` with no register, since it carries the
next slot, and quad 3's `xe_out` goes to quad 0's `xw_in` through two, since
it carries the previous one.

Estimator
---------

The estimator is started by CAL_START. It captures, then computes each
sub-ADC `i` = 0 to 15 in turn, and writes the results only if every check
passes. All arithmetic is on integers, and `>>>` is an arithmetic shift.

Capture. The capture starts at the first slot with read count `k mod 32 = 0`
after the start, and takes 512 slots. Memory A of quad `q` holds lanes 0 and
1, memory B lanes 2 and 3. Sample `n` of lane `l` is stored at address
`(l mod 2) * 128 + n / 4`, bits `12j+11:12j` with `j = n mod 4`. Each memory
is written once every two cycles.

DFT. With `b = K mod 512`, for `n` = 0 to 511 and `m = (b * n) mod 512`:

* `C[m] = floor(32767 * cos(2*pi*m/512) + 0.5)`, `S[m] = floor(32767 *
  sin(2*pi*m/512) + 0.5)`
* `RE = sum(x[n] * C[m])`, `IM = -sum(x[n] * S[m])`, `SUM = sum(x[n])`

RE and IM need 36 bits and SUM 21 bits.

CORDIC. `X = RE >>> 12` and `Y = IM >>> 12`, each 24 bits. If `X < 0`, `X` and
`Y` are negated and `A = 32768`, else `A = 0`. Then for `j` = 0 to 15: if
`Y >= 0`, `X, Y, A = X + (Y >>> j), Y - (X >>> j), A + T[j]`, else `X, Y, A
= X - (Y >>> j), Y + (X >>> j), A - T[j]`, all at once from the old values,
with `T` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1,
0 (`floor(65536 * atan(2^-j) / (2*pi) + 0.5)`). `X` and `Y` are 26-bit signed
values. The magnitude is `M = X` and the phase `P = A mod 65536`, in units of
`2*pi/65536`.

Results. For sub-ADC `i`:

* offset `(SUM + 256) >>> 9`
* gain `floor((M0 * 32768 + floor(Mi / 2)) / Mi)`, where `M0` is sub-ADC 0's
  magnitude
* `DP = (Pi - P0 - 8 * K * i) mod 65536`, taken as a signed 16-bit value,
  and skew `sign(DP) * floor((4096 * |DP| + floor(K / 2)) / K)`

Checks. Every check is made for every sub-ADC, and each failing check sets
its CAL_CAUSE bit, so several bits can be set at once:

* magnitude: `Mi >> 8` at least MAG_MIN, else bit 2
* gain: for a sub-ADC whose magnitude passed, the quotient at most 65535,
  else bit 3; a magnitude of 0 also fails here (MAG_MIN = 0); a sub-ADC
  whose magnitude failed gets no gain division and no gain check
* skew: within -32767 to 32767, else bit 4, for every sub-ADC

The gain quotient can reach 27 bits when a magnitude only just passes the
threshold, so the divider must detect a quotient above 65535 (for example by
comparing `M0 * 32768 + floor(Mi / 2)` with `65536 * Mi` first) rather than
keep its low 16 bits.

The phase of the DFT bin of sub-ADC `i` is `2*pi*K*(i + tau_i)/8192` plus a
common phase, for a delay `tau_i` in sample periods. The difference to
sub-ADC 0, less the nominal `8*K*i` units, is therefore `8*K*(tau_i -
tau_0)` units, and the skew in units of 2^-15 sample period is `4096 * DP /
K`. A tone with `K mod 256 = 0` lies at DC or at a sub-ADC's Nyquist
frequency, where the bin has no phase, and is refused.

Top level units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - `tic_estimator`
     - capture control, memory sequencing, DFT, CORDIC, sequential divider,
       checks, coefficient writes and commit
   * - `tic_capture_memory`
     - wrapper of one `RM_IHPSG13_1P_256x48_c2_bm_bist`, read register at
       the macro
   * - `tic_register_port`
     - four-phase handshake in `clk_reg`, request and acknowledge
       synchronizers
   * - `tic_register_decode`
     - top registers, address decode, coefficient bus arbiter
   * - `tic_release`
     - release controller, `dsp_valid`, slip counter
   * - `tic_reset_sync`
     - reset synchronizer with test bypass
   * - `tic_sync`, `tic_clock_gate`
     - two-flop synchronizer and clock gate wrappers

Clocks
------

`clk_core` enters at the south edge between quads 1 and 2. A root buffer
stands in the free row under quad 1 beside the pin. Because the channel
holds no cells, one wire climbs it to the trunk tap at the centre of the
four partitions' clock pins. A balanced tree along the band then gives
every partition pin a buffer of its own at equal wire length. The top's
registers are grouped by region into taps about 400 um across. Each tap
hangs on the nearest leaf of the band tree, and the tree builder builds
only below the taps (`flow/clock_top.tcl`). Both clock gates of the
estimator stand beside the trunk tap and take the earliest clock. The data
gate also drives a balanced tree to the eight memory clock pins. Each
forwarded clock feeds only the capture band of its own partition.

Once the trees are built, every branch is delayed to the latest one by
delay cells ahead of its tap. A partition's branch is counted to its flops,
which is its pin plus the clock tree path in its timing view. The memories
arrive early by a lead of 0.35 ns at slow and 0.16 ns at fast. Their
address and control pins need up to 0.85 ns of hold at slow, but every
memory clock pin counts in the block's skew, so the lead is what the 0.8 ns
skew limit leaves beside the registers' own spread. Hold repair adds the
rest on the data side. The write word passes a latch that is open only
while the clock is low (RTL freeze, later changes), so it needs no lead at
the memory. Each memory's latches stand in one row over its `A_DIN` pins
and hang on taps of their own below the data gate. They lead the register
mean by 0.15 ns at slow and 0.10 ns at fast, which is what the hold of
their `D` needs (run F12 missed it by 0.05 ns at fast with no lead), since
the memories' full lead on those taps set the tree's target 0.24 ns later
(trial F13).
The memories' delay stands below the data gate, on the first buffer of
their own tree, so that the gate's registers keep the register mean.
Delay cells scale about 2.2 times between the corners and long
wires about 1.6 times, so each branch takes the delay that splits its
remaining error between the corners. `clk_reg` is delayed at its root to
the mean of the top's `clk_core` registers. Its port budgets count from its
own mean and move with it, so in `scan` every register stands near the mean
of `test_clk`.

The balance is measured on placement parasitics. The own tree's long nets
are routed wide on the upper metals, and the kit's clock wire figure (2.49
ohm and 0.145 fF a micron) read them about four times too resistive, so
that run F5's tree was balanced about 1 ns later than it routed. From run
F6 the tree builder's leaf trees are built with the kit's figure, and the
balance and repair that follow use the figures extracted on run F5's trunk
(0.6 ohm and 0.11 fF a micron). Run F6's tree then stood at 3.26 ns at
slow and 1.70 ns at fast, and sign-off found the port register skew within
its limits in both modes. Repeaters that the tree builder's wire repair
puts into the own tree join it and are held with it.

The forwarded clocks keep their direct path, since their insertion against
the data pins is set by the converter window. In `scan` a converter input
is budgeted from the mean of `test_clk` and captured on the falling edge of
`fwd_clk`. Its setup slack is about 20 ns plus the `fwd_clk` insertion,
less the input delay of 16 ns, the uncertainty and the mean, which holds the
mean near 3.5 ns or below at the slow corner.

Inside a partition the `clk_core` tree has leaf clusters of at most eight
sinks, because the kit's fanout limit of 8 binds clock buffers too, and
buffers at most 100 um apart.

The tree builder's own tree at the top (runs F3 and F4) balanced the
partitions' branch against the registers' branch with chains of about 20
`sg13g2_buf_16` at the root. It reached 4.738 ns of insertion and 1.370 ns
of skew, and needed 1,069 hold buffers. A trial of the own distribution on
run F4's placement (placement parasitics, one corner per session, not yet
run in the main flow) measured the figures in the last column below.

.. list-table:: Clock distribution budget (slow / fast)
   :header-rows: 1

   * - item
     - limit
     - budget
     - trial on F4's placement
   * - `clk_core` insertion from the block pin, latest sink with OCV
     - 4.6 ns
     - 3.5 ns
     - 3.50 / 1.95 ns
   * - skew of registers and partition flops, with OCV
     - 0.8 ns
     - 0.6 ns
     - 0.58 / 0.41 ns
   * - port registers from the mean
     - 0.5 ns
     - 0.2 ns
     - 0.08 / 0.07 ns
   * - `clk_reg` mean from the `clk_core` mean
     - 1.2 ns in scan
     - 0.3 ns
     - +0.20 / -0.21 ns
   * - memory clock lead on the register mean
     - none
     - 0.35 / 0.16 ns
     - 0.85 / 0.27 ns, against a budget of 0.75 / 0.35 ns then
   * - hold buffers after the tree
     - none
     - 300
     - 253, with the larger lead then

.. list-table:: Clock budgets
   :header-rows: 1

   * - item
     - limit
     - top share
     - partition share
   * - `clk_core` insertion from the block pin
     - 4.6 ns
     - 1.9 ns to the partition pin
     - 2.7 ns
   * - `clk_core` skew across the block
     - 0.8 ns
     - 0.3 ns between partition pins and top registers
     - 0.5 ns
   * - `fwd_clk` insertion
     - 2.7 ns
     - 0.2 ns from the pin to the partition pin
     - 2.5 ns
   * - data minus `fwd_clk` arrival spread at the capture flops, per lane
     - 350 ps
     - 100 ps between a lane's pins and its clock at the partition
     - 250 ps
   * - `fwd_clk` minus data arrival at the capture flops, from the block pin
     - -0.5 to 1.0 ns
     - the pin buffer and the wire to the partition pin
     - the rest

The converter's window at the block pins gives the capture flops a setup
slack of `0.736 + c` ns and a hold slack of `1.25 - c` ns, where `c` is the
forwarded clock's arrival minus the data's arrival at the flop (half period
3.636 ns, input delays 2.336 and 1.3 ns, uncertainty 0.564 and 0.05 ns).
The cap of -0.5 to 1.0 ns keeps about 0.24 ns of each for derates, so that a
slow forwarded-clock tree against a short data path cannot eat the hold
side unseen. The flat timing script checks it for every lane at both
corners.

The capture flops of a lane sit in a column over its seven pins, and the
forwarded clock tree of a quad is balanced over its 29 capture columns, so
the spread within a lane comes mostly from the input wires, which are short
and of equal length.

Clock gates (`sg13g2_slgcp_1` behind `tic_clock_gate`) stop the estimator
and the memories when no calibration runs, and the coefficient register
banks of each quad except in the cycle that loads them.

Power and layers
----------------

`tic_quad` routes Metal1 to Metal4. Its grid has Metal1 rails and Metal4
stripes, which are its supply pins. The top routes to Metal5 and carries
Metal5 straps across the die, joined to the partitions' Metal4 stripes and
to the memories' Metal4 supply pins, and TopMetal1 stripes above them as the
block's supply pins. TopMetal2 is left to the chip. The static drop limit of
3% per rail is shared as 1.5% in the partition and 1.5% at the top, because
the drops of the two levels add.

Test
----

`scan` mode is shift at 25 MHz with `test_clk` on every clock pin and
`scan_en` and `test_mode` at 1. Each partition has four chains and the top
four of its own, so the top has twenty scan ports each way. A chain that
passes from one clock tree to another, or from falling-edge to rising-edge
flops, gets a lockup latch, and no chain ends on the first stage of a
synchronizer. `test_mode` bypasses the reset synchronizers and enables every
clock gate. The memories are not scanned.

Floorplan
---------

The outline of each level is derived by the floorplan script from the
synthesized cell area, so it follows the RTL until the freeze. The die of
the top is a rectangle of 5:2 with its long side south. The four partitions
sit side by side along the south edge, from x = 40.32 um, with channels of
20.16 um between them that hold no cells, and they fill the west three
quarters of the die. The partition's width `w` therefore sets the die:

* die width `W = (40.32 + 4w + 3 * 20.16) / 0.75`, die height `W / 2.5`
* partition height = die height less the 18.9 um south gap and a band of
  196.12 um above the partitions (66 um, the memories' height of 118.78 um
  and an 11.34 um margin)

The script solves for the `w` at which the partition's core holds its cell
area, scan flops included, at 58% utilization. It rounds the width up to
the site grid and then takes the core height that the area needs at that
width, rounded up to the row grid, so the partition ends 4.22 um below the
band above it. The top's own cells and the
eight memories then fill the rest of the die at 52%. The band of 196.12 um
above the partitions was sized at the freeze as a 66 um channel and a row of
memories A over it. It now holds logic only, because the memories moved to
the east quarter (see below), and it carries the retiming stages, the
register decode and the clock trunk.

The band above the partitions carries the eastward buses. At the east end of
quad 3 the raw samples (192 wires), the output words (212), the wraparound
link (86), the coefficient read data (64) and the status (12) all run east,
about 570 wires. The band gives Metal2 to Metal5 over its whole height, and
Metal5 over the partitions is open as well, because the partitions block
only Metal1 to Metal4. The global router closes the top routing layer over a
macro whose obstructions reach the layer below it, so the flow gives it
TopMetal1 as its top layer with no capacity, and detailed routing keeps to
Metal5. The global routing grid starts a row at the partitions' north edge,
so that the partition pins sit in a row of the band.

Memory placement
~~~~~~~~~~~~~~~~

All eight memories stand in one column at the east edge of the die, in four
facing pairs, one pair for each quad (memory A above, memory B below and
mirrored). The pins of both memories of a pair face the 72 um gap between
them, which holds their read registers, the pair register and the write
data, and the backs of two pairs are 20 um apart, which is their two
keep-outs. The column is 1,298.2 um high and ends 10 um below the core's top
edge, which leaves 60.1 um at the bottom for the keep-out under the lowest
memory and the output registers. The gap was 60 um before the track budget
below.

The first full pass (runs/first_pass.rst) placed memory A of each quad in a
row above a 66 um channel. That row closed Metal1 to Metal4 over most of the
band, the read and write buses of four memories crossed the die to the
estimator, and after the clock tree the top's global routing overflowed by
76,889 in and around the channel. With the column and the fixed registers
below, the placed top routed globally with 198 of overflow, against 7,147 for
the first pass's placement with the same router settings (runs/closure.rst),
and the memory read path is local to the estimator. The outline, the partition and the utilization
are unchanged.

Memory column grid
~~~~~~~~~~~~~~~~~~

The memory's supply pins are upright Metal4 stripes 2.81 um wide at a pitch
of 11.24 um:

.. list-table:: Supply pins of one memory
   :header-rows: 1

   * - pin
     - stripes
     - extent from the pin edge
   * - `VSS!`
     - 52
     - full height (118.78 um)
   * - `VDD!`
     - 48, and 4 more over the full height
     - 0 to 38.8 um
   * - `VDDARRAY!`
     - 48, above the `VDD!` stripes
     - 45.5 um to the back edge

A memory draws at most 7.1 mA. This takes the largest clock energy of its
Liberty views (68.1 pJ for an access that both reads and writes, at 1.32 V)
in every cycle of 137.5 MHz, although a memory is written only every second
cycle. Its leakage is below 1 uW.

The grid of each memory is four pairs of Metal5 straps, 2.6 um wide at a
pitch of 28 um, that run across the memory and nowhere else. Two VDD straps
cross the `VDD!` stripes and two cross the `VDDARRAY!` stripes, and every VSS
strap crosses all `VSS!` stripes. At the kit's Metal5 limit of 2 mA per um of
width a strap carries 5.2 mA, so the two VDD straps over either band carry
10.4 mA. That covers the whole current of the memory even if it entered one
band from one end. Each crossing with a pin holds 30 via cuts (12 mA at
0.4 mA a cut), and each strap meets a TopMetal1 stripe of its net about
every 75.6 um. The first strap is centred 6 um inside the pin edge, and
memory B has offsets of its own because it is mirrored. The earlier grid had 12 straps
over each memory at a pitch of 20.16 um.

The core grid is kept out of the strips between the memories' pins and the
gap's rows. The memory's grid has a halo of 9 um on its pin side, 1 um less
than the placement keep-out, so that the core's Metal4 stripes and their
vias to the rails stop at least 9 um from the pins and still reach the last
rail of the rows. A core Metal5 pair that would cross such a strip is moved
by the grid generator into the free band of the gap. Every gap therefore
has one VDD and one VSS strap over its rows, joined to the full-height
Metal4 pair beside the column. The Metal4 stripes in a gap keep the core's
pitch of 50.4 um.

Gap track budget
^^^^^^^^^^^^^^^^

Horizontal wires run on Metal3 and Metal5 and vertical wires on Metal2 and
Metal4, all with the tracks of the floorplan (0.42 um across, 0.48 um
along). Global routing leaves to signals half of Metal2 and 85% of the
other layers. After repair at global routing the top routes every net
again with the full congestion rounds, in place of an incremental route,
so that antenna repair never starts on a congested route. The busiest cut of a gap is its west end, where every wire to
the estimator leaves:

.. list-table:: Wires across the west end of one gap
   :header-rows: 1

   * - group
     - wires
   * - write data of both memories
     - 96
   * - pair register to the chain register
     - 48
   * - address, enables, write and read
     - 12
   * - pair load and select
     - 3
   * - clock and scan
     - about 25
   * - total from the RTL
     - about 184
   * - most in one gap after placement (run C4)
     - 194

The placed count is about 5% higher, from logic that the placer spreads
across the west end of the gap. The vertical demand is the pin escape of 266
pins on each memory edge (108 driven and 158 tied).

.. list-table:: Signal tracks of one gap, 596 um long
   :header-rows: 1

   * - layer
     - direction
     - share left to signals
     - across 60 um
     - across 72 um
     - along the pin edge
   * - Metal2
     - vertical
     - 0.50
     -
     -
     - 621
   * - Metal3
     - horizontal
     - 0.85
     - 121
     - 145
     -
   * - Metal4
     - vertical
     - 0.85
     -
     -
     - 1,055
   * - Metal5
     - horizontal
     - 0.85
     - 101
     - 125
     -

Metal5 loses 24 tracks to the supply pair of the gap. Across 60 um the 196
wires of gap 2 in run C2 take 88% of the 222 horizontal tracks, and its
first global route overflowed at the west ends of gaps 1 and 2. The gap
must hold them at 80% at most, which takes 65 um for the 194 wires of run
C4. It is 72 um, where they take 72% of 270 tracks, to leave room for the
cells that the placer adds to a wider gap. The 266 pins of an edge take 16%
of the vertical tracks along it, now that no supply stripe stands in the
strip. The 48 um for the four wider gaps come from the space under the
column, which keeps 60.1 um for the 10 um keep-out, 6 rows of output
registers and 7 free rows. Of the 209 output pins, 153 lie under the
column. Note that the placer fills the wider rows as well, to between 61%
and 80% in run C3 (85% at 60 um), mostly with the pair, chain and read
registers.

The column was judged by the top's first global route after the clock
tree, with the flow's settings and no detailed routing. At the same
placement the grid above took the overflow in the column from 297 to 254
(runs C1 and C2, 60 um gaps). With 72 um gaps it fell to 40 (run C3), all
but 6 of it on vertical routes over the memories, where no vertical layer
is open. Most of those routes carry the read chain from one pair to the
next straight across two memories. With each pair's chain registers fixed west
of the column, level with their gap, one overflow was left in the column
(run C4, a trial placement).

Registers placed by the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two groups of registers are fixed before global placement, so that the rest
is placed around them:

* the `clk_reg` registers of the register port, in the strip west of the
  partitions, one in every other row, each level with the port that it
  serves (found through up to three cells, nets of more than four pins not
  followed) and in the order of those ports;
* the output registers (`dsp_data`, `dsp_valid`), each over its pin in a band
  of six rows along the south edge; and
* the estimator's chain registers (`chain_word`), each pair's 48 in ten rows
  west of the memory column, level with the gap above the pair's lower
  memory, so that one link of the read chain spans one pair pitch.

In name order the strip's registers stood up to 300 um from their pins, and
the 30 um strip overflowed by 45 on Metal4 at the first global route of the
top (trial T8); in the order of their ports it overflowed by none.

Inside the partition the rising and falling capture flops of each
converter bit are fixed over its pin, one above the other, in the four rows
above the edge row, which stays free for the port buffers. Neighbouring
pins are 9.6 um apart and a flop is 16.8 um wide, so odd pins take the
upper pair of rows. At the top, the buffer of each converter pin is fixed at
its pin in the row under its partition, and the rest of that row is blocked
so that no repeater or clock buffer takes it.

Lanes 1 and 2 of a partition feed both exchange links. The flow clones the
output register of each such bit (29 with the valid bit) so that one copy
drives the west port and the other the east port, and both are placed by
the placer between their logic and their pins. Fixed at the corners, they
put up to 1.1 ns of wire in front of the registers and congested the north
edge (run F5 trial). Sign-off's equivalence check accepts cloned
registers.

Left to the placer, the `clk_reg` registers followed the register decode to
the east and spread that clock over 3.6 ns, and output registers landed up to
1.1 mm from their pins.

The exchange links leave each partition at the two ends of its north edge,
next to their retiming registers in the band above. On the side edges,
which they used before, each link climbed the 20 um channel to its register
and came back down, four links of 43 wires in a channel that has about 83
upright tracks.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit dbd96e3. From there on an RTL change needs a
reason from a report, a review or a failing test. The outline below is
fixed with it. It was derived by the floorplan script from the cell areas
that synthesis of the frozen RTL measured, with scan flops counted at their
own size, at the starting utilizations of 58% and 52%:

* partition: 413,543 um2 of cells at 58% need a core of 713,005 um2. With
  the top's constraints below, the script finds a partition of 624.00 x
  1171.80 um, whose core (less 4.8 um and 3.78 um margins) holds the cells
  at 57.8%.
* top: `W = (40.32 + 4 * 624.00 + 3 * 20.16) / 0.75 = 3462.4 um` for the
  partitions and 3471.8 um for 52% of the top's own cells and the eight
  memories, so the die is 3471.84 x 1391.04 um (5:2), at 51.8%.
* channels between the partitions: 20.16 um, within the limit of 25 um.
  The band above the partitions is 196.12 um and the south gap 18.9 um.

.. list-table:: Outline at the RTL freeze (run F1, runs/first_pass.rst)
   :header-rows: 1

   * - item
     - `tic_quad`
     - `tic_top`
   * - die
     - 624.00 x 1171.80 um
     - 3471.84 x 1391.04 um
   * - cell area counted by the floorplan
     - 413,543 um2
     - 327,320 um2 and 3,491,612 um2 of macros
   * - utilization at the start of placement
     - 57.8%
     - 51.8% at the freeze, 55.9% since run F12 (a listed miss)
   * - routing layers
     - Metal1 to Metal4
     - Metal1 to Metal5

The memories stand in a column at the east edge (see Memory placement).
Partitions have a keep-out of 3.78 um, one row, so that a row under each
partition holds the converter pins' buffers, and memories one of 10 um.

Pins are placed by query. Each converter pin of the top sits at the x of the
partition pin that it feeds, so the wire from the pin to the partition runs
straight north. The output bus takes the east quarter of the south edge in
the DSP's order, and the register port, the resets and the test ports sit on
the west edge. Inside a partition the converter pins are centred on the
south edge in the converter's order, `clk_core`, the resets, the coefficient
bus, the status and the raw samples on the north edge, the output bus in the
east half of the north edge, and the exchange links at the west and east
ends of the north edge, the west link in the west quarter and the east link
in the east quarter.

Later changes
^^^^^^^^^^^^^

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - unit
     - change
     - reason
   * - `tic_estimator`
     - the memory read word is registered in the gap of each memory pair and
       travels south one pair a cycle, in place of the 8:1 read multiplexer.
       The read latency grows by 4 cycles, and the results are unchanged.
     - sign-off of the top in run F4 gave setup -2.407 ns on 46 endpoints from
       `u_estimator.tag_select` to `u_estimator.travel_word`, because the
       multiplexer was a chain of gates along the 1,250 um memory column
   * - `tic_capture_memory`
     - the write word passes a latch that is open while the memory clock is
       low and shut while it is high, and the latch drives `A_DIN`. The
       memory writes the same word in the same cycle as before.
     - the memories' `A_DIN` needs about 1.0 ns of hold at slow. Run F8 led
       the memory clock by 0.80 ns for it and missed the block's skew limit
       (1.081 ns), and run F9 led it by 0.35 ns and needed 428 hold buffers
       in the memory column, after which global routing did not converge. A
       falling-edge register in place of the latch (run F10) took the top's
       starting utilization to 56.8%, and the latches take it to 55.9%
       (run F12)
   * - `tic_estimator_dft`
     - each DFT sum is held in three 12-bit parts in place of two 18-bit
       halves, and the carry out of each part reaches the next one a cycle
       later. The pending carries are added when the sum is copied, in the
       same two cycles as before, so `bin_ready` keeps its timing and the
       results are unchanged.
     - sign-off of run F12 missed setup by 0.442 ns on
       `u_dft.real_clear[0]` to `u_dft.real_carry`: the lower half's ripple
       carry of 36 gates took 5.5 ns at slow, and placement left the carry
       flop about 425 um from the end of its adder (trial F13: -0.501 ns at
       global routing)
   * - `tic_quad_capture`, `tic_quad_align`
     - a second clock toggle on the falling edge of `fwd_clk`, on its own
       two-flop synchronizer, and a stop counted after two core cycles in
       which neither toggle changed, in place of three cycles of the rising
       toggle alone
     - a forwarded clock whose rising edges stay at `clk_core`'s edge, with
       a first stage that resolves either way, can show the rising toggle
       unchanged in every cycle, so the quad took a running clock as stopped
       and was never released (testbench run `clock_stop`)
   * - `tic_register_port`
     - the core side's state crosses into `clk_reg` as a level on a
       two-flop synchronizer, low from the core reset until 16 `clk_core`
       cycles after it, in place of a reset synchronizer in `clk_reg`
       cleared by the core reset; the read data register has no core reset
     - the core reset's assertion reached `reg_ack` and the request level
       as data in `clk_reg` at any time, so the two could take different
       values at one edge and acknowledge an access twice or drop the next
   * - `tic_top`, `tic_quad`, `tic_release`
     - each quad registers `core_rst_n` on entry and takes it from a top
       register of its own, one stage shorter at the top, so the quads
       leave reset in the same cycle; each quad takes `eb_release` from a
       copy of its own, loaded in the same cycle
     - flat timing of run F17 missed setup by 0.316 ns at slow at the
       register blocks' clock-gate enables, which one top register reached
       through a top gate and the quad's input and fanout buffers
   * - `tic_quad_capture`
     - the falling-edge toggle takes no reset in test mode
     - in `scan`, `rst_adc_n` reached its reset through the synchronizer's
       bypass with half a `test_clk` cycle, and flat timing of run F17
       missed its recovery by up to 3.68 ns at slow

Each pair `q` has a 48-bit register `pair_word[q]` that holds the word of
whichever of `u_memory_a<q>` and `u_memory_b<q>` is being read, or 0, and a
registered one-hot select `pair_select[q]` decoded from the sample tags. An OR
chain `chain_word[0]` to `chain_word[3]` runs from pair 0 in the north to
pair 3 in the south, where it leaves toward the DFT, so that no path of the
read word spans more than one pair pitch of about 312 um. Pair `q` loads its
word `q` cycles after pair 0 and holds it for the four samples of the word,
so that the word meets those samples as they pass in the chain. Pair 3 thus
loads in the last cycle before its memory's read register takes the next
word. The load and select of pair `q` are taken from stage `q+1` of the tag
pipeline, so the tag stages can follow the pairs down the column.
`READ_DELAY` is 8 in place of 4, and the tags carry the same samples to the
DFT 4 cycles later.

Partition abstract
------------------

The partition's LEF abstract blocks Metal1 to Metal4 over the whole
partition and gives each pin its place on the edge. The abstract writer
leaves the pins without antenna values, and the top's antenna check would
then take a partition input for a pin with no gate behind it and never
protect a long top wire into it. `flow/abstract.tcl` therefore gives each
input pin the gate area of the cells that it drives inside the partition,
and each output pin the diffusion area of its driver, both summed from the
kit's cell abstract, at the pin's layer. A pin with neither stops the
stage. The metal inside the partition between the pin and the gate is not
counted.

That leaves the top's antenna check blind at the edge in two ways. An
output pin carries its driver's diffusion on Metal2, although inside the
partition the driver may join the pin only through a higher layer, so a
top gate driven from a partition counts as protected on every layer. An
input pin carries none of the partition's metal behind it, so the check
counts only the top's share of the net. The kit's antenna deck made
stricter, which counts a driver or diode only from the layer on which it
joins the gate (runs/own_checks.rst, stricter antenna check), found 13 gate
inputs over the cumulative metal ratio of 200 on the top of release 1.0,
12 of them on nets across a partition's or a memory's edge. The top's
global-route stage can therefore place an `sg13g2_antennanp` on each of those
nets before it routes (`flow/edge_diodes.tcl`, with `make EDGE_DIODES=1`):
just outside the partition
beside each of its input pins, and beside each top gate that a partition
output drives. Clock pins get none, since their trees are balanced and a
buffer of the tree drives each of them from beside the pin, nor do the
converter inputs, each of which its own pin buffer drives from the row
kept for those buffers under the partition, a few um away. The memories'
layout alone passes the same deck, but in place one gate inside memory
`u_memory_b1`, 33 um from its address and control pins, stood at 228.5.
The memories' address, enable and write pins get a diode each as well.
Their write data comes from latches in a row over the pins, and their other
inputs are tied. Only the diodes are legalized, with every other cell
locked, so the clock tree stays where it was built. `EDGE_DIODES` stays 0
by default until a top built with the diodes is signed off, since the
committed views and sign-off records are those of run F15, which has none
(runs/closure.rst, run F16).

The top is placed and routed against the partition's abstract and timing
views as committed under views/, not against those that the partition's
build writes. The partition's sign-off holds the two equal (`rebuilt`), so
the top reads the same bytes either way, and its stages up to the fix stage
need not wait for the partition's flow. Only the top's final stage reads
the partition's build, for its layout. `make signoff` therefore runs the
two flows side by side. A change to the partition means new committed
views first, and then the top is built again on them.

Timing models
-------------

The top's Liberty models are held to flat timing of the routed hierarchy by
`make model-check`, at the slow and fast corners of both modes. For every
port, transition and pair of launching and capturing clock edges it
compares the latest and earliest arrival that an input may have and still
meet setup and hold, and the arrival at an output. The two may differ by
0.145 ns, 2% of the core period. The setup and hold values of a model carry
no OCV derate on the clock and data paths behind the pin, while flat timing
derates both by 5%, so a model is optimistic by about 5% of their sum.
Behind the converter pins that sum stays under 3 ns, and 5% of it is
0.15 ns. An input captured behind the `clk_core` tree of the top cannot
meet the bound in this way. Since run F6 the `clk_reg` tree is delayed to
the mean of `clk_core`, so the register port and the top's scan inputs sit
behind about 3.4 ns of tree as well, and in run F8 their models are
optimistic by up to 0.213 and 0.295 ns at slow. The check fails on them.
The model writer sets the derates aside, so the views script now times
every setup and hold value of the model again with the derates on and
writes those in its place, after proving that the same
values without derates equal the writer's own within 1 ps. The top's
`scan` models are written by sta through the partitions' netlists and
sign-off parasitics. A partition view holds one setup and hold value for
each chain input, whatever the slew at the pin, and on the routed top of
run F12 the top's wires bring 0.45 to 2.08 ns of slew at slow to those
pins. Models read through views written without input slews were
optimistic there by up to 0.515 ns. The committed views are still run
F8's. The scan models are written with the test clock split into one clock
for each pin, so that each arc is related to its own pin.

ECO flow
--------

A timing ECO is taken on the routed database by the stage `eco`
(`flow/eco.tcl`), which make runs after detailed routing in one session for
each mode: `8_eco_func` with the functional constraints, then `8_eco` with
the scan constraints. Each extracts the routed database in a session of its
own (extraction drops the router's patches), repairs slew, capacitance,
setup and hold against those parasitics with the level's ECO margins,
legalizes only the new and resized cells with every other cell locked,
strips the wires of each net whose pins changed, moved or were resized,
and routes again. Nets at the input's router violations, and every net
with the top's own clock tree rule (`clock_trunk`), are routed afresh too:
detailed routing started from a routed database did not keep the latter
whole (run F6). Guides that antenna repair marks congested are written
again unmarked, since the incremental route is allowed to end congested.

The incremental global route counts every wire in the database as used
tracks, and gives them back only for the nets that it reroutes itself. So
the wires of the nets that are routed afresh are taken off before it
starts, the router takes off those of the nets that the repair touched, and
only what is left of other changed nets is stripped after it ends. It also
runs on the global-route stage's grid, whose gcell rows start at the
partitions' north edge. Without both, run F6's functional ECO routed nets
to and from partition pins round the quads (eb_slip of quad 3 from 1,750 to
8,900 um of guides, 5.9 ns of slew), and trial E3 on the same database with
both in place ended at -0.226 ns of setup against run F6's -3.285 ns.

At the top the functional ECO takes a second round, on its own extracted
result, when that still misses setup or a slew or capacitance limit, since
repair can only estimate the nets that it changes. The scan ECO repairs
with the scan constraints only, and in trial E3 its electrical repair put a
two-drive buffer on a functional path (-0.226 to -0.698 ns); with the
functional misses repaired first, it finds little to buffer. The partition
keeps one round and the wire order of its signed-off run F5, under which
its databases are unchanged.

At the top a fix stage follows the scan ECO (`flow/eco_fix.tcl`, make's
`eco_fix`, database `8_eco_fix`), in `func`, for what the ECO's repair cannot
see. It moves into a pair's gap every repeater in the memory column whose
loads are all pins of that pair's memories: the incremental route reroutes
only nets whose pins move, and run F7's five address nets of pair 3, driven
from repeaters in pair 2's gap, shorted to the macro grid's Metal5 strap in
every ECO. It sizes up by one drive step the driver of each slew or
capacitance miss, since repair's estimate does not see a net's detour round
the memory column, and the single-drive gates on the worst path of each
endpoint below the ECO setup margin, since timing repair times the nets
that it changes with no wire (EST-0027) and reported paths met that missed
after routing. Sizing keeps every wire, so the extracted parasitics stay
valid while the stage times its own changes. Hold is repaired at a 0.02 ns
margin. The changed nets and the own tree's ruled nets are routed again, and
the stage takes a second round on its own extraction if a miss remains; it
then times `scan` on the same parasitics for its log.

Three rules of the fix stage came later. A register that sizing leaves
short of setup takes its clock later through one to three `buf_2` ahead of
its clock pin (useful skew, at 0.10 ns a buffer at slow), but only where the
paths it launches keep the delay plus 0.3 ns and its hold paths half the
delay plus 0.05 ns (run F14, the divider's subtractor). A memory pin over
its slew limit whose driver has no larger drive gets a `buf_4` of its own
beside the pin (run F14, `A_ADDR[6]`). And in the first round, before any
repair, a delay cell of the top's own tree whose output wire holds more than
four times the capacitance of a straight wire across its pins, and over
0.02 pF, is taken out of its chain, so that the cell ahead drives its load
over a new wire. The tree stage balances its delay chains on placement
parasitics, and the global router can still send a chain's short net round
a detour: in run F14 one `buf_2` drove 0.060 pF round a 260 um loop to a tap
14 um away, and the tap's 26 registers arrived 0.25 ns after their siblings.
Without the cell the tap arrives about one step early instead (run F15).
Fill, the stream and the views then follow from `8_eco` (`8_eco_fix` at the
top), and sign-off is repeated in full. The stream carries no timestamps, so
a rerun of the final stage on the same database writes the same bytes, and
a signed-off layout stays signed off.

Each ECO session, the final stage and the partition's timing views read
parasitics for each corner (`flow/extract.tcl`): one extraction with the
kit's rules, written at nominal for typical and with the capacitance scaled
by 1.12 at slow and 0.88 at fast. Sign-off's own extraction takes the
capacitance about 11% over and under nominal at those corners (its timing
help), so the flow errs a little to the safe side. With one nominal set the
flow had read the worst setup path 0.155 ns better than sign-off (run F4);
on run F5's partition the final stage reads +0.136 ns and sign-off
+0.106 ns. The partition's ECO margins (0.2 ns setup, 0.08 ns hold) date
from the nominal set and were kept for run F5.

.. code-block:: sh

   make eco LEVEL=tic_quad          # both modes on the routed partition
   make final abstract LEVEL=tic_quad
   make eco eco_fix final LEVEL=tic_top
   signoff run signoff/tic_quad.toml
   signoff run signoff/tic_top.toml

A functional change is made in the RTL, and the whole level is rebuilt by
make from synthesis, because every stage reruns when the content of its
inputs changes. The outline stays at the frozen size (`frozen_die` in the
level's settings), the registers placed by the flow are found again by
name, and a later change goes into the table of RTL changes above with its
reason. The floorplan check holds the starting utilization to 2 points
either side of the target, in the frozen outline as before.

Port budgets of `tic_quad`
--------------------------

The budgets of the partition count from the mean clock arrival at its
registers, except at the converter pins. Each converter pin reaches its
partition pin through one port buffer of the top and a short wire, as does
its forwarded clock. An allowance of 0.1 ns is taken for their mismatch,
which is the top's share of the arrival spread. The data pins therefore get
-max 2.436 and -min 1.2 ns against the opposite edge of `fwd_clk` on both
edges, and the frame pin -max 6.073 and -min 1.2 ns against the rising edge.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - delay in the SDC
   * - `cfg_*`, `cfg_commit`, `eb_release`, `core_rst_n`
     - arrive by 40% of the period
     - input 2.909 ns
   * - `xw_in`, `xe_in`
     - arrive by 45%
     - input 3.273 ns
   * - `xw_out`, `xe_out`
     - valid by 25%
     - output 5.455 ns
   * - `raw_data`, `out_data`, `out_valid`, `cfg_rdata`, `eb_*`
     - valid by 30%
     - output 5.091 ns

A top register that drives a partition input has 40% of the period for its
clock-to-output and wire, and a partition output has 70% of the period to
reach a top register. The wrap link from quad 0 to quad 3 has no top
register, so it has 20% of the period (1.45 ns) to cross the die, against
about 1 ns of Metal5 with repeaters.

Timing exceptions
-----------------

Every clock crossing and asynchronous input is bounded by `set_max_delay
7.2727 -ignore_clock_latency` with `set_false_path -hold` on the same
points. No path within one clock is excepted.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - reason for the bound
   * - `tic_quad`
     - `adc_rst_n` to the `fwd_clk` reset synchronizer and the `clk_core`
       synchronizer
     - asynchronous input
   * - `tic_quad`
     - frame toggle, frame error toggle, both clock toggles and ready into
       their synchronizers
     - two-flop synchronizers
   * - `tic_quad`
     - buffer storage to the read register
     - each word is written at least three core cycles before it is read
   * - both
     - scan lockup latches to the next chain flop
     - a shift path between two clocks, timed in functional mode because the
       scan data pin has a setup check
   * - `tic_top`
     - `rst_core_n`, `rst_reg_n` to their reset synchronizers
     - asynchronous inputs
   * - `tic_top`
     - `rst_adc_n` to the partitions' `adc_rst_n`
     - synchronized inside each partition
   * - `tic_top`
     - request and done levels, and the core side's state that holds off
       `reg_ack`, into their synchronizers
     - two-flop synchronizers
   * - `tic_top`
     - held access fields into `clk_core`, held read data into `clk_reg`
     - loaded only after the synchronized request or done

The duty cycle of 45 to 55% of a forwarded clock moves its falling edge by
up to 0.364 ns, so the setup uncertainty between opposite edges of a
forwarded clock is 0.564 ns. In `func` mode case analysis holds `test_mode`,
`scan_en` and `scan_in` at 0, and in `scan` mode `test_mode` and `scan_en`
at 1 with `test_clk` on every clock pin.

Size
----

The derivative FIR length was chosen at the first synthesis of the partition
(run P1 in runs/), with the flow's own Yosys script at the slow corner. Seven taps give the
fewest cells, because their coefficients (192, 38, 4) have fewer nonzero
bits in the shift-and-add than the five-tap set (170, 21). `TAPS` stays at 7.

.. list-table:: Partition cells by `TAPS`, without and with the buffers that ABC adds
   :header-rows: 1

   * - `TAPS`
     - cells
     - cells with buffers
     - area
   * - 5
     - 28,727
     - 34,943
     - 377,916 um2
   * - 7
     - 28,043
     - 34,060
     - 373,065 um2
   * - 9
     - 31,280
     - 37,829
     - 403,893 um2

All three lie above the estimate of 18,000 cells in the requirements, which
counted a generic library. The count in IHP SG13G2 cells is what the
outline is sized from.
