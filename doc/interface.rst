Interface of the skew-correction datapath
=========================================

The block `tic_top` takes the sixteen sub-ADC outputs of a 16-way
time-interleaved 12-bit converter (2.2 GS/s) as four quads, corrects the
offset, gain and sampling-time skew of each sub-ADC, and delivers sixteen
corrected samples per 137.5 MHz core cycle, in sample order. Sub-ADC `i`
belongs to quad `i / 4`, lane `i % 4`. Each quad is handled by one copy of
the hardened partition `tic_quad`.

This document states everything that can be seen at the ports and registers
of both levels. Sizes and margins are derived in the plan of the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source and relation
   * - `clk_core`
     - 137.5 MHz (7.2727 ns)
     - converter clock divider, sample rate / 16
   * - `fwd_clk0` to `fwd_clk3`
     - 137.5 MHz
     - forwarded by each quad of the converter with its data; phase unknown
       and drifting, asynchronous to `clk_core` and to each other
   * - `clk_reg`
     - 25 MHz (40 ns)
     - management controller, asynchronous
   * - `test_clk`
     - 25 MHz (40 ns)
     - scan shift only, driven on every clock pin at once

Ports of `tic_top`
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - `fwd_clk0` .. `fwd_clk3`
     - in
     - 1
     - own
     - forwarded clock of quad `q`
   * - `adc0_frame` .. `adc3_frame`
     - in
     - 1
     - `fwd_clk<q>` rising
     - frame marker, high in the first slot of every 32-slot frame
   * - `adc0_data` .. `adc3_data`
     - in
     - 28
     - `fwd_clk<q>` both edges
     - lane `k` on bits `7k+6:7k`
   * - `clk_core`
     - in
     - 1
     -
     - core clock
   * - `dsp_data`
     - out
     - 208
     - `clk_core`
     - corrected sample of sub-ADC `i` on bits `13i+12:13i`
   * - `dsp_valid`
     - out
     - 1
     - `clk_core`
     - `dsp_data` holds sixteen corrected samples of one slot
   * - `clk_reg`
     - in
     - 1
     -
     - register port clock
   * - `reg_req`, `reg_write`
     - in
     - 1
     - `clk_reg`
     - request, and write (1) or read (0)
   * - `reg_addr`
     - in
     - 10
     - `clk_reg`
     - word address
   * - `reg_wdata`
     - in
     - 16
     - `clk_reg`
     - write data
   * - `reg_ack`
     - out
     - 1
     - `clk_reg`
     - acknowledge
   * - `reg_rdata`
     - out
     - 16
     - `clk_reg`
     - read data, valid while `reg_ack` is high after a read
   * - `rst_core_n`, `rst_adc_n`, `rst_reg_n`
     - in
     - 1
     - asynchronous
     - resets, active low
   * - `test_mode`, `scan_en`
     - in
     - 1
     - static, `test_clk`
     - test controls, 0 in functional operation
   * - `scan_in`, `scan_out`
     - in, out
     - 20
     - `test_clk`
     - scan chains, bits `4q+3:4q` in quad `q`, bits 19:16 in the top

Converter input
---------------

Each lane carries one 12-bit two's complement sample per slot, double data
rate on the quad's forwarded clock. The slot starts on a rising edge.

.. list-table::
   :header-rows: 1

   * - edge
     - bit `7k+6`
     - bits `7k+5:7k`
   * - rising
     - over-range flag
     - sample bits 11:6
   * - falling
     - parity
     - sample bits 5:0

Parity is even over the fourteen bits of the slot, so that the XOR of the
over-range flag, the parity bit and the twelve sample bits is 0. The frame pin
is sampled on the rising edge only and is high in the rising half of slot 0
of every frame. A frame is 32 slots. Each bit is valid from 1.3 ns before to
1.3 ns after its edge at the pins, and the forwarded clock has a duty cycle of
45 to 55%.

The capture forms a 14-bit slot word `{over-range, parity, sample[11:0]}`. A
parity error is counted and the sample is used as received. An over-range
slot is corrected like any other, and its own output is replaced by the
saturation value of the sign of its raw sample (4095 for a sample of zero or
above, -4096 for a negative one). Its neighbours use its trimmed value as usual.

Output
------

`dsp_data` carries, in every core cycle in which `dsp_valid` is high, the
sixteen corrected samples of one slot, sub-ADC 0 in bits 12:0. Consecutive
valid cycles carry consecutive slots. Each sample is a 13-bit two's complement
value in units of the raw sample's LSB. All sixteen sub-ADCs of a slot leave
in the same word after the same pipeline. The latency is counted from the
rising edge at a quad's own pins that opens a slot to the `clk_core` edge that
puts the slot's word on `dsp_data`, and it is at most 24 core cycles for every
quad. Counted that way, the latency of two quads differs by the phase
difference of their forwarded clocks.

`dsp_valid` falls in the cycle after any quad reports a slip, and stays low
until the top releases the quads again. The slot read in a release cycle is
not valid, and neither are the slots on either side of it, whose exchange
neighbours it holds. After a release of quads that were not yet released,
the first valid word is therefore slot 1 of a frame.

Correction
----------

For sub-ADC `i` in slot `n`, with raw sample `x` and the lane's active
offset `o`, gain `g` and skew `s`:

1. Trim: `t = sat14((((x - o) * g) + 2^14) >>> 15)`, where `>>>` is an
   arithmetic shift (rounding toward minus infinity) and `sat14` clamps to
   [-8192, 8191].
2. Derivative: `D = sum over k = 1 .. H of h_k * (t[i+k] - t[i-k])`, with
   `H = (TAPS-1)/2`. An index `i+k` above 15 reads sub-ADC `i+k-16` of slot
   `n+1`, and an index `i-k` below 0 reads sub-ADC `i-k+16` of slot `n-1`.
3. Product and sum: `y = sat13(((t * 2^23) - (s * D) + 2^22) >>> 23)`,
   where `sat13` clamps to [-4096, 4095].
4. Over-range: an over-range slot gives 4095 (raw sample zero or above) or
   -4096 (negative) instead of `y`.

.. list-table:: Derivative coefficients, scaled by 256
   :header-rows: 1

   * - `TAPS`
     - `h_1`
     - `h_2`
     - `h_3`
     - `h_4`
   * - 5
     - 170
     - -21
     -
     -
   * - 7 (built)
     - 192
     - -38
     - 4
     -
   * - 9
     - 204
     - -51
     - 10
     - -1

With these values `sum(2 * k * h_k)` is exactly 256, so `D / 256` is the
derivative of the sample sequence in LSB per sample period, and `s / 2^15` is
the delay of the sub-ADC in sample periods that the correction removes.

Coefficient formats
-------------------

.. list-table::
   :header-rows: 1

   * - coefficient
     - format
     - reset
   * - offset
     - signed 16 bits, LSB of the raw sample
     - 0
   * - gain
     - unsigned Q1.15, 0 to 2 - 2^-15
     - 0x8000 (1.0)
   * - skew
     - signed 16 bits, units of 2^-15 sample period
     - 0

Each lane has a shadow set, which the register port and the estimator write,
and an active set, which the datapath uses. A commit copies all sixteen
shadow sets to the active sets at once. The slot read by the elastic buffers
three core cycles after the cycle in which the commit is performed (core
cycle 4 of a COMMIT write, Register port) is the first slot whose offset,
gain and skew all come from the new set, on every lane. For a COMMIT write
that read ends at least 13 core cycles before `reg_ack` rises, so every slot
read after `reg_ack` uses the new set. Because the derivative of the
previous slot's sub-ADCs 13 to 15 reaches into that slot, those three
samples, the last `H` before the switch in sample order, use their own old
set but neighbours trimmed with the new one. In the same way,
sub-ADCs 0 to `H-1` of the first new slot use the new set but neighbours of
the previous slot trimmed with the old one. A commit can therefore never mix
two sets within one sample's own trim and product.

The buffers are read in every core cycle, released or not, so a commit made
before a release takes effect at once and the first valid word after the
release already uses the new set. Only a commit changes the active sets. A
shadow write that follows a commit reaches the datapath with the next commit
and never earlier, even while the commit is still on its way to the
product stage.

Register port
-------------

The port is a four-phase handshake in `clk_reg`. The host sets `reg_addr`,
`reg_write` and `reg_wdata` and then raises `reg_req`, and holds all of them
until `reg_ack` is high. The block performs the access in `clk_core` and
raises `reg_ack`, with `reg_rdata` valid for a read. The host then lowers
`reg_req`, and the block lowers `reg_ack`. A new request may start once
`reg_ack` is low. `reg_rdata` is 0 while `reg_ack` is low, and also while
`reg_ack` is high after a write. Every request is acknowledged, including one
to an unmapped address, which reads 0 and ignores a write.

Outside a core reset, `reg_ack` rises on the sixth to eighth rising edge of
`clk_reg` after `reg_req` rises, so within 8 `clk_reg` cycles (320 ns),
unless `reg_req` is already high when the port leaves reset (below). The
sixth or seventh edge is the rule, and a synchronizer that resolves late
adds one. `reg_ack` falls on the second rising edge of `clk_reg` after
`reg_req` falls. During a calibration the estimator's use of the coefficient
bus delays a quad register access by at most one core cycle, which can move
`reg_ack` one edge later but not beyond the eighth.

The core side performs an access in a fixed core cycle of the request. Edge 1
is the first rising edge of `clk_core` after the second rising edge of
`clk_reg` at which `reg_req` is high, and cycle `n` begins at edge `n`. All
cycles come one later when the request synchronizer resolves late. For a
`reg_req` that is already high when the port leaves reset, edge 1 is counted
from a later edge (below).

.. list-table::
   :header-rows: 1

   * - access
     - core cycle
   * - top register, read or write
     - 4
   * - quad register, read or write
     - 6, or 7 when the estimator holds the coefficient bus in cycle 4
   * - SLIP_COUNT, write
     - 6

A read returns the values held in its cycle, and a write takes effect at the
end of its cycle. The same-cycle rules under Where requests meet refer to
these cycles. Reads and writes of a register take the same cycle, except
that SLIP_COUNT is read in cycle 4 and cleared in cycle 6. SLIP_COUNT
counts a lost release in the cycle after the release ends, which begins with
the fall of `dsp_valid` when the output was running. Whether a shadow write
is dropped during a calibration is decided in cycle 4.

The port leaves reset on the second rising edge of `clk_reg` after
`rst_reg_n` rises, or on the third when its reset synchronizer resolves
late, and registers `reg_req` from the next edge on. A request whose
`reg_req` is already high at the edge on which the port leaves reset is
taken as if `reg_req` had risen just after that edge. Its `reg_ack` then
rises on the sixth to eighth rising edge of `clk_reg` after that edge, and
its edge 1 is the first rising edge of `clk_core` after the second edge
after it. A request whose `reg_req` rises in the first `clk_reg` cycle after
`rst_reg_n` rises is one of these. Its core cycles and `reg_ack` come one
`clk_reg` cycle later than the rules above give, or two when the reset
synchronizer resolves late, so its `reg_ack` rises by the ninth rising edge
of `clk_reg` after `reg_req` rises, or by the tenth.

Register map
------------

Addresses are word addresses. Unlisted bits read 0 and ignore writes.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5C16
     - block identifier
   * - 0x001
     - CONTROL
     - W
     - 0
     - bit 0 CAL_START: writing 1 starts a calibration unless one is
       running; reads 0
   * - 0x002
     - STATUS
     - RO, W1C
     - 0
     - bit 0 ALIGNED (all quads released, `dsp_valid` allowed), bit 1
       CAL_BUSY, bit 2 CAL_DONE (sticky, W1C), bit 3 CAL_FAIL (sticky,
       W1C), bit 4 HOST_DROPPED (sticky, W1C)
   * - 0x003
     - CAL_CAUSE
     - RO
     - 0
     - cause of the last calibration failure, cleared by CAL_START: bit 0
       tone refused, bit 1 slip during capture (any loss of a quad's
       release, Elastic buffer and alignment), bit 2 magnitude below
       MAG_MIN, bit 3 gain out of range, bit 4 skew out of range
   * - 0x004
     - TONE
     - RW
     - 0
     - bits 12:0 tone index `K`, the tone being at `K * fs / 8192`
   * - 0x005
     - MAG_MIN
     - RW
     - 0x0010
     - bits 15:0 magnitude threshold, compared with the magnitude shifted
       right by 8 bits
   * - 0x006
     - COMMIT
     - W
     - 0
     - any write commits the shadow sets of all sixteen lanes; reads 0
   * - 0x007
     - SLIP_COUNT
     - RO, write clears
     - 0
     - releases of the top ended by a slip (Elastic buffer and alignment),
       one count for each release however long `eb_slip` stays high,
       saturating at 0xFFFF

Quad `q` occupies addresses `0x100 + 0x40*q` to `0x13F + 0x40*q`. Its
offset `a` within that window is the quad's own register address
(`cfg_addr`). Lane `l` occupies `a = 8*l` to `8*l + 7`.

.. list-table:: Quad registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - `8l+0`
     - OFFSET
     - RW
     - 0
     - shadow offset of lane `l`
   * - `8l+1`
     - GAIN
     - RW
     - 0x8000
     - shadow gain of lane `l`
   * - `8l+2`
     - SKEW
     - RW
     - 0
     - shadow skew of lane `l`
   * - `8l+3`
     - OFFSET_ACTIVE
     - RO
     - 0
     - active offset of lane `l`
   * - `8l+4`
     - GAIN_ACTIVE
     - RO
     - 0x8000
     - active gain of lane `l`
   * - `8l+5`
     - SKEW_ACTIVE
     - RO
     - 0
     - active skew of lane `l`
   * - `8l+6`
     - PARITY_ERRORS
     - RO, write clears
     - 0
     - slots of lane `l` read with a parity error, saturating
   * - `8l+7`
     - OVER_RANGE
     - RO, write clears
     - 0
     - slots of lane `l` read with the over-range flag, saturating
   * - 0x20
     - BUFFER_STATUS
     - RO, W1C
     - 0
     - bit 0 READY (`eb_ready`), bit 1 RELEASED, bit 2 FRAME_ERROR
       (sticky, W1C), bit 3 SLIPPED (sticky, W1C, set when the quad loses
       its own release), bits 8:4 the expected place of the frame arrival
       recorded at release, as the read count (0 for the first slot read
       after the release) in the cycle of the arrival
   * - 0x21
     - FRAME_ERRORS
     - RO, write clears
     - 0
     - frame errors of the quad, saturating

Parity and over-range counts cover the slots that a quad reads while it is
released, from the first slot read after its release until it loses the
release. The slot read in a release cycle is not counted. Counters are 16
bits and saturate at 0xFFFF. A marker one slot early, or a missing marker,
counts one frame error. A marker one slot late counts two, the missing
marker and then the misplaced one. An extra marker in mid-frame, or a frame
that restarts at another slot, counts one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host write to a shadow coefficient or COMMIT while CAL_BUSY
     - acknowledged and dropped, HOST_DROPPED set; the estimator owns the
       shadow sets and the commit until CAL_BUSY falls
   * - host write to a shadow coefficient issued as CAL_BUSY falls
     - dropped if CAL_BUSY is still 1 in core cycle 4 of the request
       (Register port), performed otherwise; either way it lands after the
       estimator's commit, which is issued two cycles before CAL_BUSY
       falls, and a STATUS read that shows CAL_BUSY shows HOST_DROPPED for
       such a write
   * - host write and estimator write to one coefficient in one cycle
     - cannot occur, by the rule above
   * - host access to other quad registers while CAL_BUSY
     - performed in a cycle in which the estimator does not use the
       coefficient bus; the order among them is free
   * - counter read in a cycle in which it counts
     - returns the value before that cycle's event
   * - counter cleared by a write in a cycle in which it counts
     - the counter becomes 1, so no event is lost
   * - W1C write to a sticky bit in the cycle it is set again
     - the bit stays set
   * - CAL_START while CAL_BUSY
     - ignored
   * - TONE or MAG_MIN written while CAL_BUSY
     - performed; the estimator takes both at CAL_START, so the new value
       is used by the next calibration
   * - COMMIT while a calibration is not running
     - performed at once; the first slot of the new set follows the rule in
       Coefficient formats
   * - request while `rst_core_n` holds the core domain in reset
     - performed once the core domain has left reset, and acknowledged
       16 `clk_core` cycles and then two or three `clk_reg` cycles after it
       has left reset
   * - `rst_core_n` asserted while a request waits for `reg_ack`
     - within two `clk_reg` periods of the assertion `reg_ack` can still
       rise for an access that the core side performed before the reset,
       with the data of a read taken then, and the reset then clears what
       such a write wrote; after that window the access is performed once
       the core domain leaves reset, on the reset values, and acknowledged
       as in the row above
   * - request while `rst_reg_n` is low
     - not seen; `reg_ack` stays low

Resets
------

Every reset is asserted asynchronously and released synchronously inside
the block. The minimum length is the time that the reset must stay low so
that every register, pipeline and handshake that it clears has seen it.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - alone, in traffic
     - minimum length
   * - `rst_core_n`
     - all `clk_core` logic: coefficients, counters, release controller,
       estimator, register decode, core side of the register handshake
     - `dsp_valid` low at once; coefficients return to their reset values;
       after release the quads are released again at the next frame in
       which all report `eb_ready`; the register port waits for the core
     - 8 `clk_core` cycles (58.2 ns)
   * - `rst_adc_n`
     - capture, frame lock and buffer write side of all four quads
     - `dsp_valid` low within 4 core cycles; after release each quad
       relocks on two frame markers 32 slots apart, and the top releases
       again; coefficients and counters keep their values
     - 8 cycles of the forwarded clock (58.2 ns)
   * - `rst_reg_n`
     - `clk_reg` side of the register port
     - `reg_ack` low; a request in flight is dropped, but the core side
       may already have performed it, so a dropped write may or may not
       take effect; the datapath is not affected
     - 4 `clk_reg` cycles (160 ns)

A request may start in the first `clk_reg` cycle after `rst_reg_n` rises,
but it is taken only after the port has left reset (Register port). A
`reg_req` that is already high when `rst_reg_n` rises, and stays high, is
served as a new request. A request made while the core domain is still
leaving reset after `rst_core_n` rises is served like one made during the
reset (Where requests meet).

The `clk_core` copies of the quads' frame, frame error and clock toggles are
not cleared by `rst_core_n`, so a core reset alone never shows a frame
marker, a frame error or a stopped clock, whatever the toggles hold. They
follow the toggles that `rst_adc_n` clears within 3 core cycles. At power-up
`rst_core_n` and `rst_adc_n` must therefore be low together for at least the
minimum length, with every clock running.

Elastic buffer and alignment
----------------------------

Each quad writes every slot into a 16-entry buffer per lane, at the slot's
index in the frame modulo 16. After the first frame marker a 32-slot counter
runs freely in the forwarded-clock domain, and every later marker is checked
against it exactly. A marker at any other count, or count 0 without a marker,
is a frame error: the quad drops `eb_ready` and relocks. `dsp_valid` falls
within 7 core cycles of the rising edge at the pins that carries a misplaced
marker, or of the rising edge at which a missing marker was due. A quad is
ready once two markers have arrived 32 slots apart with no frame error. The
check is suspended from a frame error until the next marker, which restarts
the counter, so a converter that restarts its frame at another slot is
followed after one frame error.

The top releases all four quads in one core cycle, after all are ready, in
the cycle after the last of their frame arrivals, which must lie within 4
core cycles of the first. The markers of all four quads must mark the same
converter slot, because the release does not compare the slots that they
mark. A quad whose markers lie 1 to 3 slots away from the other quads'
(a persistent offset, or one quad's frame restarted at another slot) locks
to its own markers, its arrival falls within the window, the top releases
all four, and that quad's lanes carry another slot in valid words. At 4 or
5 slots the release depends on the quads' phases, and at 6 slots or more
the top does not release.

From the release on every quad reads entry `k` in the same cycle. Each quad
records the place of its frame arrival relative to its read count at
release, and a later arrival more than one cycle away from that place fails
the arrival check. A quad loses its release on a failed arrival check, on a
frame error of any kind (a missing marker too), on a stopped forwarded clock
and on `rst_adc_n`, and this document calls every such loss a slip. A slip
ends the top's release if there is one, which stops the output as stated
under Output and counts in SLIP_COUNT, and the top releases again once all
quads are ready.

The quads that did not slip keep their own release (RELEASED 1 while ALIGNED
is 0). They go on counting parity and over-range, and go on checking their
arrivals against the place of their old release until the next release. If
their next arrivals complete a new release in the same cycle in which they
fail that check, the release is lost for the output and counts in
SLIP_COUNT, but the quads keep it, and the top releases again a frame later.
This happens when all four forwarded clocks drift together against
`clk_core` and one quad, slightly ahead of the others, slips a frame before
them. `dsp_valid` then rises in the cycle after the release with words that
the quads read after the lost release, so the first valid word is not slot 1
of a frame (it is slot 21 when the two releases lie a frame apart). It falls
for the slot read in the release cycle and its two neighbours (slots 30, 31
and 0), and rises again with slot 1. Every valid word is right.

Each quad also watches its forwarded clock from `clk_core`. A stop of three
periods (three missing rising edges) or longer while `rst_adc_n` is high is
always a slip, whether the clock stopped high or low. The quad then holds
`eb_ready` low until the clock runs again, and `dsp_valid` falls within 8
core cycles of the first missing rising edge at the pins, before the read
reaches a slot that was not written. A stop of two periods may or may not be
caught, and a gap of one rising edge never is. After a gap that is not
caught, the quad's counter is one or two slots behind the converter,
`dsp_valid` stays high, and the quad's lanes carry later slots until the
next marker raises a frame error, up to 32 slots later. A forwarded clock must therefore never stop for less than three
periods. When the clock runs again after a stop, the counter is behind the
converter's frame, and the quad relocks as after a frame error. This counts
one frame error, or none if the clock stopped for a whole number of frames.

Calibration
-----------

The front end injects a coherent tone at `K * fs / 8192` and the host writes
TONE and then CAL_START. The estimator refuses `K` with `K mod 256 = 0`
(cause bit 0). It then waits until the quads are released and captures the
raw samples of 512 consecutive slots of all sixteen sub-ADCs into its
memories, starting at the first slot 0 of a frame that is read after the
cycle of the start. A slip during the capture abandons it
(cause bit 1). For each sub-ADC in turn it computes the DFT bin `K mod 512`,
the magnitude and phase, and the sum of the samples. It derives the offset
from the mean, and the gain and skew relative to sub-ADC 0, checks all of
them, and writes the sixteen shadow sets and a commit only if all checks
pass. The arithmetic is defined in the plan of the block, section
Estimator. On success CAL_DONE is set, on failure CAL_FAIL and CAL_CAUSE, and
the active and shadow sets are not changed. CAL_BUSY falls 16,749 core
cycles after the last slot of the capture when all checks pass, and at most
8,375 core cycles after it when a check fails. A calibration started while
the quads are released therefore ends within 17,300 core cycles of the
CONTROL write.

Test
----

With `test_mode` high the reset synchronizers are bypassed and every clock
gate is enabled. `scan_en` selects shift. In scan mode `test_clk` drives
`clk_core`, `clk_reg` and all four forwarded clocks.
