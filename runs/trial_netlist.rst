Trial netlist
=============

Derivative FIR length
---------------------

The partition was synthesized at full size with `TAPS` of 5, 7 and 9, with
the flow's own script (`make synth LEVEL=tic_quad`) at the slow corner, on
the RTL before the timing changes of run P2.

.. list-table::
   :header-rows: 1

   * - `TAPS`
     - cells
     - cells with ABC buffers
     - area (um2)
   * - 5
     - 28,727
     - 34,943
     - 377,916
   * - 7
     - 28,043
     - 34,060
     - 373,065
   * - 9
     - 31,280
     - 37,829
     - 403,893

Seven taps give the fewest cells, since the five-tap coefficients have more
nonzero bits to add, so `TAPS` stays at 7. After the changes of run P2 the
partition has 26,855 cells.

Testbench
---------

`signoff run --only lock,design,bench` passes at both levels: all eight runs
of the top-level testbench, which tests the partition where it stands.
Figures: 16 samples per cycle, a largest latency of 18 core cycles. The
first runs against the RTL found these faults, each fixed in the RTL:

* the clock-gated coefficient banks kept their power-up value when
  `core_rst_n` was low from time zero, so every gain read 0 and every output
  word was 0 until the first commit; the gates now open during reset
* acknowledges that arrived during `rst_core_n`, and a release controller
  that locked up after a fast slip
* a quad could show a false frame arrival right after the core reset, which
  released the buffers three cycles early; the release controller ignores
  frame rounds for 7 cycles after reset

Two faults of the testbench itself were fixed. Rows of the expected
calibration results that are equal could not be told apart, and the check
took the last of them. The commit sweep reached only 15 of the 32 slot
offsets of a frame, because `clk_reg` runs at almost exactly 5.5 core cycles,
and it now adds commit pairs at random times until all 32 are reached.

Not checked by the testbench: counter saturation at 0xFFFF, CAL_CAUSE bits 3
and 4, a W1C write in the cycle in which its bit is set again, and any run
with `test_mode` high.

Mutants
-------

`signoff run --only mutants` passes at both levels. In the partition's draw
28 of 30 and 18 of 20 control mutants were caught, and at the top 27 of 30
and 19 of 20. The partition's run keeps the clock gate
as the kit's cell, because as Yosys reads it the gate's latch gives the
gated clock a later simulation step than `clk_core`. The survivors, each of
which needs a better test, are:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - test that it needs
   * - `tic_quad`
     - reset synchronizer bypass stuck at 0 or selected (`test_mode ? rst_n
       : stage2`)
     - a run with `test_mode` high, part of the scan shift simulation
   * - `tic_quad`
     - bit 10 of the trim's negative saturation value
     - a trimmed value at -8192 next to a lane with nonzero skew whose own
       output does not saturate
   * - `tic_quad`
     - over-range counter saturation compare stuck at 1
     - counter saturation at 0xFFFF
   * - `tic_top`
     - bit 11 of a parity counter's increment
     - more than 2,048 parity errors on one lane
   * - `tic_top`
     - the error synchronizer's first stage without reset
     - a frame error pending across `rst_adc_n`
   * - `tic_top`
     - bit 9 of the output's positive saturation bound
     - corrected values between 3,584 and 4,095
   * - `tic_top`
     - parity events counted on slots that are not valid
     - parity errors while a quad is not released

Weaknesses found
----------------

* A forwarded clock that stops causes no slip, because the arrival check
  only judges arrivals that happen. The specification is silent on it.
* During `rst_adc_n` a slot read in the 2 to 3 cycles before `eb_slip` rises
  can still be marked valid in the partition. The top withdraws it, because
  `dsp_valid` falls in the cycle after `eb_slip`.
* Two commits less than 7 cycles apart would give the Farrow product the
  newer skew early. The register port cannot issue them that close.
* SKEW_ACTIVE reads back the new value about 6 cycles before the product
  uses it.
* The buffer words of the partition are listed as a crossing of scheme
  `other`, which sign-off prints as not verified, because the read count is
  started by `eb_release` through a port.
* The kit's memory Liberty gives `A_DOUT` a `max_capacitance` written in
  farads, which stops repair_design. The flow reads a run-time copy with
  0.064 pF, and sign-off will read the kit's own file.

Four-state reset check
----------------------

`make xcheck` simulates the synthesized netlists of both levels in Icarus
with the kit's cell and memory models, applies all three resets, and checks
`dsp_valid`, `reg_ack` and `reg_rdata` in every core cycle for 400 cycles and
through one register read. It passes on run P4's netlists. With
`+no_reset` the same run reported 1,203 unknown values and failed, as it
must. Icarus cannot elaborate the RTL itself (indexed selects of unpacked
arrays in procedural blocks), so the check runs on the netlists.
