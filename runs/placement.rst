Placement of both levels
========================

P1, first placement
-------------------

The first full-size placement of both levels (repair_design only, no timing
repair) missed the clock by far. The partition's worst endpoints were the
register read mux and the error counters::

    cfg_rdata[8]/D (sg13g2_sdfrbpq_1)       6.66    9.57   -2.92 (VIOLATED)
    u_registers.g_lane[3].u_over_range_counter.count[11]/D    6.70    9.43   -2.74 (VIOLATED)
    g_trim[2].u_trim.stage_sum[22]/D (sg13g2_sdfrbpq_1)    6.66    9.10   -2.43 (VIOLATED)

and the top's the coefficient bus select::

    cfg_sel[1]/D (sg13g2_sdfrbpq_1)         6.24   12.26   -6.02 (VIOLATED)
    u_register_decode.quad_index[1]/D (sg13g2_sdfrbpq_1)    6.40   10.53   -4.13 (VIOLATED)

The paths showed two causes. The placer spreads the loads of the address and
select nets over the partition, and repair_design buffers them with chains of
7 to 10 `sg13g2_buf_1`, which added 3 to 4 ns. Several long carry-propagate
adds also sat in single stages.

P2, RTL changes
---------------

The fixes went into the RTL, within the fixed cycle numbers at the ports.
In the partition: a registered one-hot buffer read select, a three-stage
trim ending in the exchange out register, a carry-save derivative with its
add in a stage of its own, registered Booth digits for the skew product, the
read decode in kept levels with a read register in each lane, and counters
that select the clear last. At the top: the decode flags registered a cycle
after the request, a copy of the coefficient bus for each partition, reset
fan-out registers that leave reset in the same cycle, three-cycle CORDIC and
divider steps and a pipelined result unit.

P3, setup repair at placement
-----------------------------

The remaining misses were again buffer chains on high-fanout nets, which
repair_design does not judge by timing. `repair_timing -setup` after
repair_design replaced them. The same run also bounded the synchronized core
reset into the register port's `clk_reg` synchronizer, which had been timed
as a plain cross-clock path, and shortened the functional budget of
`scan_out`.

.. list-table::
   :header-rows: 1

   * - level
     - P1 WNS
     - P2 WNS
     - P3 WNS
     - P3 TNS
   * - `tic_quad`
     - -2.70
     - -0.40
     - -0.05
     - -0.11
   * - `tic_top`
     - -5.55
     - -2.81
     - -1.51
     - -15.83

The partition now meets the target of 5% of the period. The top's worst
paths are the DFT accumulators of the estimator and the registers after the
memories' read registers::

    u_estimator.imag_shifted[23]/D (sg13g2_sdfrbpq_1)    6.70    8.21   -1.51 (VIOLATED)
    u_estimator.real_shifted[12]/D (sg13g2_sdfrbpq_1)    6.71    7.34   -0.62 (VIOLATED)
    u_estimator.read_word[340]/D (sg13g2_sdfrbpq_1)    6.40    6.75   -0.35 (VIOLATED)

An ABC delay target of 70% of the period was tried at the top between P2 and
P3 to leave room for wires. The top came out worse (-3.98 ns), so the
setting was not kept.

P4, estimator accumulators
--------------------------

Each 36-bit DFT accumulator was split into two 18-bit halves with a
registered carry, each quarter with its own restart flag, and one travel
register replaced the eight that carried memory words to the sample select.
The results are unchanged. The top now meets the target of 5% of the
period, and its worst paths are the registers right at the memories'
outputs, which the placer puts up to 2.7 mm from their macro::

    u_estimator.read_word[343]/D (sg13g2_sdfrbpq_1)    6.44    6.77   -0.33 (VIOLATED)
    u_estimator.read_word[338]/D (sg13g2_sdfrbpq_1)    6.44    6.76   -0.33 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - level
     - P3 WNS
     - P4 WNS
     - P4 TNS
     - utilization at the start of placement
   * - `tic_quad`
     - -0.05
     - -0.05
     - -0.11
     - 58.0%
   * - `tic_top`
     - -1.51
     - -0.33
     - -4.60
     - 52.0%

The memory read registers are the next fix, by placing each next to its
macro in the floorplan.

Not checked: hold, both corners, the clock tree, routing and the per-lane
arrival spread.
