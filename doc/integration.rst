Integration of the skew-correction datapath
===========================================

`tic_top` is delivered as one hard block for the chip's top level. It holds
the four partitions `tic_quad`, the eight memories
`RM_IHPSG13_1P_256x48_c2_bm_bist` and the top's own logic, routed on Metal1
to Metal5 with its supply grid up to TopMetal1. The chip sees a LEF abstract, Liberty timing models and
the merged GDS. The ports, registers and behaviour are stated in the
interface specification, and this document gives what the chip's layout and
timing need on top of it.

The block delivered here is run F18, on the present RTL. The partition
gives SIGNOFF PASS with 29 checks and the top SIGNOFF OPEN with 30 checks
passed (signoff 1.6d), the one open check being gate-level simulation, a
`tool:` row of the sign-off pending list, for which the project's own
gate-level simulation stands in. The project's flat timing across the
hierarchy passes in both modes at the slow and fast corners, and the
timing models pass the model check against it. Figures in this document
are run F18's unless a table or sentence names another run.

Since release 1.0 each partition registers `core_rst_n` on entry and takes
it, and `eb_release`, from top registers of its own, and `fall_toggle`
takes no reset in test mode. No port, pin, budget or cycle of the interface
specification changes. Run F17, the last top on the former RTL, failed flat
timing at slow on the paths that these changes mend.

Release 1.0 is commit 9c8fa2b (tag `v1.0`) and is built on the former RTL,
so it holds the two faults that the fixes remove. Its run R1, one `make
signoff` from a clean checkout of that commit with an empty build folder,
rebuilt both levels byte for byte equal to run F15's databases and gave the
same verdicts, SIGNOFF PASS for the partition and SIGNOFF OPEN for the top
with the same open check (Release 1.0).

The top's timing models are written from sign-off's netlists and
extraction of both levels. Its abstract was committed in run F8 and equals
the one built from run F18. The open items are collected in the last
section.

Views
-----

`make views` builds every view into build/views/ from the routed stage folder
of the top (build/tic_top) and from the sign-off runs of both levels on those
databases, whose extracted parasitics the views use. It stops if a database
is not the one that its sign-off run judged. The committed copies of the
abstracts and timing models are kept under views/.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/views/
     - made from
   * - layout, partitions and memories merged
     - `tic_top.gds`
     - the flow's final stage
   * - abstract
     - `tic_top.lef`
     - the routed database, by `write_abstract_lef`
   * - timing model, `func`
     - `tic_top_<corner>.lib`
     - the sign-off netlists and parasitics of both levels, in `func` mode
   * - timing model, `scan`
     - `tic_top_scan_<corner>.lib`
     - the sign-off netlists and parasitics of both levels, in `scan` mode
   * - netlist
     - `tic_top.v`
     - the routed database
   * - parasitics
     - `tic_top_<corner>.spef`
     - sign-off's extraction of the top
   * - constraints
     - `tic_top.func.sdc`, `tic_top.scan.sdc`
     - the block's constraints as committed
   * - partition, to read the hierarchy
     - `tic_quad.lef`, `tic_quad_<corner>.lib`, `tic_quad.v`,
       `tic_quad_<corner>.spef`
     - the partition's flow and sign-off run
   * - manifest
     - `manifest.json`
     - size and SHA-256 of every file, the commit and whether the tree was
       clean, the database and both sign-off reports

The corners are `slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C`.
The parasitics of the slow corner carry the maximum capacitance (1.12 times
nominal) and those of the fast corner the minimum (0.88 times), as their
headers state. The memories have no view at -40 C, and the fast models use
their -55 C view. The run name in the manifest is taken from `VIEWS_RUN` when
it is given (`make views VIEWS_RUN=F18`). The database checksum in the
manifest of run F18's views equals the one in the top's sign-off report of
run F18, and the sign-off run's `rebuilt` check holds the committed abstract
and timing models equal to the built ones.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 3471.84 x 1391.04 um, origin at the south-west corner
   * - core, inside the outline
     - 10.08 um from the west and east edges, 11.34 um from the south and
       north edges
   * - placement
     - R0 only, long side south
   * - pins
     - south and west edges, none on the north and east edges

Any other orientation reverses the converter's or the DSP's pin order, which
the partitions' capture columns and the output registers follow.

Pins
----

The converter pins of quad `q` sit under the partition that captures them,
each at the x of the partition pin that it feeds, so that its wire runs
straight north. The output bus takes the east quarter of the south edge in
the DSP's order, and the register port, resets and test pins take the west
edge.

::

                               north edge: no pins
                +------------------------------------------------------+
   scan_out     | 951.72 to 1190.70                                    |
   scan_in      | 700.14 to 939.12                                     |
   test_mode,   | 674.94, 687.54                                       |
   scan_en      |                                                      |   east
   rst_core_n,  | 637.56 to 662.34                                     |   edge:
   rst_adc_n,   |                                                      |   no
   rst_reg_n    |                                                      |   pins
   reg_ack,     | 423.78 to 624.96                                     |
   reg_rdata    |                                                      |
   reg_wdata    | 222.18 to 411.18                                     |
   reg_addr     | 96.60 to 210.00                                      |
   clk_reg,     | 58.80 to 84.00                                       |
   reg_req,     |                                                      |
   reg_write    |      west edge, y (um) from the south                |
                +------------------------------------------------------+
                  quad 0    quad 1    clk_core  quad 2     quad 3     dsp_data, dsp_valid
                  213-492   857-1136  1318.56   1501-1780  2146-2424  2637-3452
                                      south edge, x (um) from the west

Each quad's 30 pins run west to east as `adc<q>_data[0]` to `[13]`,
`fwd_clk<q>`, `adc<q>_frame` and `adc<q>_data[14]` to `[27]`, 9.6 um apart.
The 209 output pins run `dsp_data[0]` to `[207]` and then `dsp_valid`, about
3.9 um apart. South pins are Metal2 shapes of 0.20 x 1.00 um and west pins
Metal3 shapes of 1.00 x 0.20 um, each touching the outline. In the abstract
of run F18 all 421 signal pins and the 92 supply stripes are at the places
given in the tables below.

.. pin table begin

The tables below are generated by scripts/pin_table.tcl from the routed
database of run F18. Locations are the centres of the pin shapes.

.. table:: South edge, west to east (330 pins)

   ============= === ====== ======= ====== ===========
   pin           dir layer  x (um)  y (um) size (um)
   ============= === ====== ======= ====== ===========
   adc0_data[0]  in  Metal2 213.12  0.50   0.20 x 1.00
   adc0_data[1]  in  Metal2 222.72  0.50   0.20 x 1.00
   adc0_data[2]  in  Metal2 232.32  0.50   0.20 x 1.00
   adc0_data[3]  in  Metal2 241.92  0.50   0.20 x 1.00
   adc0_data[4]  in  Metal2 251.52  0.50   0.20 x 1.00
   adc0_data[5]  in  Metal2 261.12  0.50   0.20 x 1.00
   adc0_data[6]  in  Metal2 270.72  0.50   0.20 x 1.00
   adc0_data[7]  in  Metal2 280.32  0.50   0.20 x 1.00
   adc0_data[8]  in  Metal2 289.92  0.50   0.20 x 1.00
   adc0_data[9]  in  Metal2 299.52  0.50   0.20 x 1.00
   adc0_data[10] in  Metal2 309.12  0.50   0.20 x 1.00
   adc0_data[11] in  Metal2 318.72  0.50   0.20 x 1.00
   adc0_data[12] in  Metal2 328.32  0.50   0.20 x 1.00
   adc0_data[13] in  Metal2 337.92  0.50   0.20 x 1.00
   fwd_clk0      in  Metal2 347.52  0.50   0.20 x 1.00
   adc0_frame    in  Metal2 357.12  0.50   0.20 x 1.00
   adc0_data[14] in  Metal2 366.72  0.50   0.20 x 1.00
   adc0_data[15] in  Metal2 376.32  0.50   0.20 x 1.00
   adc0_data[16] in  Metal2 385.92  0.50   0.20 x 1.00
   adc0_data[17] in  Metal2 395.52  0.50   0.20 x 1.00
   adc0_data[18] in  Metal2 405.12  0.50   0.20 x 1.00
   adc0_data[19] in  Metal2 414.72  0.50   0.20 x 1.00
   adc0_data[20] in  Metal2 424.32  0.50   0.20 x 1.00
   adc0_data[21] in  Metal2 433.92  0.50   0.20 x 1.00
   adc0_data[22] in  Metal2 443.52  0.50   0.20 x 1.00
   adc0_data[23] in  Metal2 453.12  0.50   0.20 x 1.00
   adc0_data[24] in  Metal2 462.72  0.50   0.20 x 1.00
   adc0_data[25] in  Metal2 472.32  0.50   0.20 x 1.00
   adc0_data[26] in  Metal2 481.92  0.50   0.20 x 1.00
   adc0_data[27] in  Metal2 491.52  0.50   0.20 x 1.00
   adc1_data[0]  in  Metal2 857.28  0.50   0.20 x 1.00
   adc1_data[1]  in  Metal2 866.88  0.50   0.20 x 1.00
   adc1_data[2]  in  Metal2 876.48  0.50   0.20 x 1.00
   adc1_data[3]  in  Metal2 886.08  0.50   0.20 x 1.00
   adc1_data[4]  in  Metal2 895.68  0.50   0.20 x 1.00
   adc1_data[5]  in  Metal2 905.28  0.50   0.20 x 1.00
   adc1_data[6]  in  Metal2 914.88  0.50   0.20 x 1.00
   adc1_data[7]  in  Metal2 924.48  0.50   0.20 x 1.00
   adc1_data[8]  in  Metal2 934.08  0.50   0.20 x 1.00
   adc1_data[9]  in  Metal2 943.68  0.50   0.20 x 1.00
   adc1_data[10] in  Metal2 953.28  0.50   0.20 x 1.00
   adc1_data[11] in  Metal2 962.88  0.50   0.20 x 1.00
   adc1_data[12] in  Metal2 972.48  0.50   0.20 x 1.00
   adc1_data[13] in  Metal2 982.08  0.50   0.20 x 1.00
   fwd_clk1      in  Metal2 991.68  0.50   0.20 x 1.00
   adc1_frame    in  Metal2 1001.28 0.50   0.20 x 1.00
   adc1_data[14] in  Metal2 1010.88 0.50   0.20 x 1.00
   adc1_data[15] in  Metal2 1020.48 0.50   0.20 x 1.00
   adc1_data[16] in  Metal2 1030.08 0.50   0.20 x 1.00
   adc1_data[17] in  Metal2 1039.68 0.50   0.20 x 1.00
   adc1_data[18] in  Metal2 1049.28 0.50   0.20 x 1.00
   adc1_data[19] in  Metal2 1058.88 0.50   0.20 x 1.00
   adc1_data[20] in  Metal2 1068.48 0.50   0.20 x 1.00
   adc1_data[21] in  Metal2 1078.08 0.50   0.20 x 1.00
   adc1_data[22] in  Metal2 1087.68 0.50   0.20 x 1.00
   adc1_data[23] in  Metal2 1097.28 0.50   0.20 x 1.00
   adc1_data[24] in  Metal2 1106.88 0.50   0.20 x 1.00
   adc1_data[25] in  Metal2 1116.48 0.50   0.20 x 1.00
   adc1_data[26] in  Metal2 1126.08 0.50   0.20 x 1.00
   adc1_data[27] in  Metal2 1135.68 0.50   0.20 x 1.00
   clk_core      in  Metal2 1318.56 0.50   0.20 x 1.00
   adc2_data[0]  in  Metal2 1501.44 0.50   0.20 x 1.00
   adc2_data[1]  in  Metal2 1511.04 0.50   0.20 x 1.00
   adc2_data[2]  in  Metal2 1520.64 0.50   0.20 x 1.00
   adc2_data[3]  in  Metal2 1530.24 0.50   0.20 x 1.00
   adc2_data[4]  in  Metal2 1539.84 0.50   0.20 x 1.00
   adc2_data[5]  in  Metal2 1549.44 0.50   0.20 x 1.00
   adc2_data[6]  in  Metal2 1559.04 0.50   0.20 x 1.00
   adc2_data[7]  in  Metal2 1568.64 0.50   0.20 x 1.00
   adc2_data[8]  in  Metal2 1578.24 0.50   0.20 x 1.00
   adc2_data[9]  in  Metal2 1587.84 0.50   0.20 x 1.00
   adc2_data[10] in  Metal2 1597.44 0.50   0.20 x 1.00
   adc2_data[11] in  Metal2 1607.04 0.50   0.20 x 1.00
   adc2_data[12] in  Metal2 1616.64 0.50   0.20 x 1.00
   adc2_data[13] in  Metal2 1626.24 0.50   0.20 x 1.00
   fwd_clk2      in  Metal2 1635.84 0.50   0.20 x 1.00
   adc2_frame    in  Metal2 1645.44 0.50   0.20 x 1.00
   adc2_data[14] in  Metal2 1655.04 0.50   0.20 x 1.00
   adc2_data[15] in  Metal2 1664.64 0.50   0.20 x 1.00
   adc2_data[16] in  Metal2 1674.24 0.50   0.20 x 1.00
   adc2_data[17] in  Metal2 1683.84 0.50   0.20 x 1.00
   adc2_data[18] in  Metal2 1693.44 0.50   0.20 x 1.00
   adc2_data[19] in  Metal2 1703.04 0.50   0.20 x 1.00
   adc2_data[20] in  Metal2 1712.64 0.50   0.20 x 1.00
   adc2_data[21] in  Metal2 1722.24 0.50   0.20 x 1.00
   adc2_data[22] in  Metal2 1731.84 0.50   0.20 x 1.00
   adc2_data[23] in  Metal2 1741.44 0.50   0.20 x 1.00
   adc2_data[24] in  Metal2 1751.04 0.50   0.20 x 1.00
   adc2_data[25] in  Metal2 1760.64 0.50   0.20 x 1.00
   adc2_data[26] in  Metal2 1770.24 0.50   0.20 x 1.00
   adc2_data[27] in  Metal2 1779.84 0.50   0.20 x 1.00
   adc3_data[0]  in  Metal2 2145.60 0.50   0.20 x 1.00
   adc3_data[1]  in  Metal2 2155.20 0.50   0.20 x 1.00
   adc3_data[2]  in  Metal2 2164.80 0.50   0.20 x 1.00
   adc3_data[3]  in  Metal2 2174.40 0.50   0.20 x 1.00
   adc3_data[4]  in  Metal2 2184.00 0.50   0.20 x 1.00
   adc3_data[5]  in  Metal2 2193.60 0.50   0.20 x 1.00
   adc3_data[6]  in  Metal2 2203.20 0.50   0.20 x 1.00
   adc3_data[7]  in  Metal2 2212.80 0.50   0.20 x 1.00
   adc3_data[8]  in  Metal2 2222.40 0.50   0.20 x 1.00
   adc3_data[9]  in  Metal2 2232.00 0.50   0.20 x 1.00
   adc3_data[10] in  Metal2 2241.60 0.50   0.20 x 1.00
   adc3_data[11] in  Metal2 2251.20 0.50   0.20 x 1.00
   adc3_data[12] in  Metal2 2260.80 0.50   0.20 x 1.00
   adc3_data[13] in  Metal2 2270.40 0.50   0.20 x 1.00
   fwd_clk3      in  Metal2 2280.00 0.50   0.20 x 1.00
   adc3_frame    in  Metal2 2289.60 0.50   0.20 x 1.00
   adc3_data[14] in  Metal2 2299.20 0.50   0.20 x 1.00
   adc3_data[15] in  Metal2 2308.80 0.50   0.20 x 1.00
   adc3_data[16] in  Metal2 2318.40 0.50   0.20 x 1.00
   adc3_data[17] in  Metal2 2328.00 0.50   0.20 x 1.00
   adc3_data[18] in  Metal2 2337.60 0.50   0.20 x 1.00
   adc3_data[19] in  Metal2 2347.20 0.50   0.20 x 1.00
   adc3_data[20] in  Metal2 2356.80 0.50   0.20 x 1.00
   adc3_data[21] in  Metal2 2366.40 0.50   0.20 x 1.00
   adc3_data[22] in  Metal2 2376.00 0.50   0.20 x 1.00
   adc3_data[23] in  Metal2 2385.60 0.50   0.20 x 1.00
   adc3_data[24] in  Metal2 2395.20 0.50   0.20 x 1.00
   adc3_data[25] in  Metal2 2404.80 0.50   0.20 x 1.00
   adc3_data[26] in  Metal2 2414.40 0.50   0.20 x 1.00
   adc3_data[27] in  Metal2 2424.00 0.50   0.20 x 1.00
   dsp_data[0]   out Metal2 2636.64 0.50   0.20 x 1.00
   dsp_data[1]   out Metal2 2640.48 0.50   0.20 x 1.00
   dsp_data[2]   out Metal2 2644.80 0.50   0.20 x 1.00
   dsp_data[3]   out Metal2 2648.64 0.50   0.20 x 1.00
   dsp_data[4]   out Metal2 2652.48 0.50   0.20 x 1.00
   dsp_data[5]   out Metal2 2656.32 0.50   0.20 x 1.00
   dsp_data[6]   out Metal2 2660.16 0.50   0.20 x 1.00
   dsp_data[7]   out Metal2 2664.00 0.50   0.20 x 1.00
   dsp_data[8]   out Metal2 2668.32 0.50   0.20 x 1.00
   dsp_data[9]   out Metal2 2672.16 0.50   0.20 x 1.00
   dsp_data[10]  out Metal2 2676.00 0.50   0.20 x 1.00
   dsp_data[11]  out Metal2 2679.84 0.50   0.20 x 1.00
   dsp_data[12]  out Metal2 2683.68 0.50   0.20 x 1.00
   dsp_data[13]  out Metal2 2687.52 0.50   0.20 x 1.00
   dsp_data[14]  out Metal2 2691.84 0.50   0.20 x 1.00
   dsp_data[15]  out Metal2 2695.68 0.50   0.20 x 1.00
   dsp_data[16]  out Metal2 2699.52 0.50   0.20 x 1.00
   dsp_data[17]  out Metal2 2703.36 0.50   0.20 x 1.00
   dsp_data[18]  out Metal2 2707.20 0.50   0.20 x 1.00
   dsp_data[19]  out Metal2 2711.04 0.50   0.20 x 1.00
   dsp_data[20]  out Metal2 2715.36 0.50   0.20 x 1.00
   dsp_data[21]  out Metal2 2719.20 0.50   0.20 x 1.00
   dsp_data[22]  out Metal2 2723.04 0.50   0.20 x 1.00
   dsp_data[23]  out Metal2 2726.88 0.50   0.20 x 1.00
   dsp_data[24]  out Metal2 2730.72 0.50   0.20 x 1.00
   dsp_data[25]  out Metal2 2734.56 0.50   0.20 x 1.00
   dsp_data[26]  out Metal2 2738.88 0.50   0.20 x 1.00
   dsp_data[27]  out Metal2 2742.72 0.50   0.20 x 1.00
   dsp_data[28]  out Metal2 2746.56 0.50   0.20 x 1.00
   dsp_data[29]  out Metal2 2750.40 0.50   0.20 x 1.00
   dsp_data[30]  out Metal2 2754.24 0.50   0.20 x 1.00
   dsp_data[31]  out Metal2 2758.08 0.50   0.20 x 1.00
   dsp_data[32]  out Metal2 2762.40 0.50   0.20 x 1.00
   dsp_data[33]  out Metal2 2766.24 0.50   0.20 x 1.00
   dsp_data[34]  out Metal2 2770.08 0.50   0.20 x 1.00
   dsp_data[35]  out Metal2 2773.92 0.50   0.20 x 1.00
   dsp_data[36]  out Metal2 2777.76 0.50   0.20 x 1.00
   dsp_data[37]  out Metal2 2781.60 0.50   0.20 x 1.00
   dsp_data[38]  out Metal2 2785.92 0.50   0.20 x 1.00
   dsp_data[39]  out Metal2 2789.76 0.50   0.20 x 1.00
   dsp_data[40]  out Metal2 2793.60 0.50   0.20 x 1.00
   dsp_data[41]  out Metal2 2797.44 0.50   0.20 x 1.00
   dsp_data[42]  out Metal2 2801.28 0.50   0.20 x 1.00
   dsp_data[43]  out Metal2 2805.12 0.50   0.20 x 1.00
   dsp_data[44]  out Metal2 2808.96 0.50   0.20 x 1.00
   dsp_data[45]  out Metal2 2813.28 0.50   0.20 x 1.00
   dsp_data[46]  out Metal2 2817.12 0.50   0.20 x 1.00
   dsp_data[47]  out Metal2 2820.96 0.50   0.20 x 1.00
   dsp_data[48]  out Metal2 2824.80 0.50   0.20 x 1.00
   dsp_data[49]  out Metal2 2828.64 0.50   0.20 x 1.00
   dsp_data[50]  out Metal2 2832.48 0.50   0.20 x 1.00
   dsp_data[51]  out Metal2 2836.80 0.50   0.20 x 1.00
   dsp_data[52]  out Metal2 2840.64 0.50   0.20 x 1.00
   dsp_data[53]  out Metal2 2844.48 0.50   0.20 x 1.00
   dsp_data[54]  out Metal2 2848.32 0.50   0.20 x 1.00
   dsp_data[55]  out Metal2 2852.16 0.50   0.20 x 1.00
   dsp_data[56]  out Metal2 2856.00 0.50   0.20 x 1.00
   dsp_data[57]  out Metal2 2860.32 0.50   0.20 x 1.00
   dsp_data[58]  out Metal2 2864.16 0.50   0.20 x 1.00
   dsp_data[59]  out Metal2 2868.00 0.50   0.20 x 1.00
   dsp_data[60]  out Metal2 2871.84 0.50   0.20 x 1.00
   dsp_data[61]  out Metal2 2875.68 0.50   0.20 x 1.00
   dsp_data[62]  out Metal2 2879.52 0.50   0.20 x 1.00
   dsp_data[63]  out Metal2 2883.84 0.50   0.20 x 1.00
   dsp_data[64]  out Metal2 2887.68 0.50   0.20 x 1.00
   dsp_data[65]  out Metal2 2891.52 0.50   0.20 x 1.00
   dsp_data[66]  out Metal2 2895.36 0.50   0.20 x 1.00
   dsp_data[67]  out Metal2 2899.20 0.50   0.20 x 1.00
   dsp_data[68]  out Metal2 2903.04 0.50   0.20 x 1.00
   dsp_data[69]  out Metal2 2907.36 0.50   0.20 x 1.00
   dsp_data[70]  out Metal2 2911.20 0.50   0.20 x 1.00
   dsp_data[71]  out Metal2 2915.04 0.50   0.20 x 1.00
   dsp_data[72]  out Metal2 2918.88 0.50   0.20 x 1.00
   dsp_data[73]  out Metal2 2922.72 0.50   0.20 x 1.00
   dsp_data[74]  out Metal2 2926.56 0.50   0.20 x 1.00
   dsp_data[75]  out Metal2 2930.88 0.50   0.20 x 1.00
   dsp_data[76]  out Metal2 2934.72 0.50   0.20 x 1.00
   dsp_data[77]  out Metal2 2938.56 0.50   0.20 x 1.00
   dsp_data[78]  out Metal2 2942.40 0.50   0.20 x 1.00
   dsp_data[79]  out Metal2 2946.24 0.50   0.20 x 1.00
   dsp_data[80]  out Metal2 2950.08 0.50   0.20 x 1.00
   dsp_data[81]  out Metal2 2954.40 0.50   0.20 x 1.00
   dsp_data[82]  out Metal2 2958.24 0.50   0.20 x 1.00
   dsp_data[83]  out Metal2 2962.08 0.50   0.20 x 1.00
   dsp_data[84]  out Metal2 2965.92 0.50   0.20 x 1.00
   dsp_data[85]  out Metal2 2969.76 0.50   0.20 x 1.00
   dsp_data[86]  out Metal2 2973.60 0.50   0.20 x 1.00
   dsp_data[87]  out Metal2 2977.44 0.50   0.20 x 1.00
   dsp_data[88]  out Metal2 2981.76 0.50   0.20 x 1.00
   dsp_data[89]  out Metal2 2985.60 0.50   0.20 x 1.00
   dsp_data[90]  out Metal2 2989.44 0.50   0.20 x 1.00
   dsp_data[91]  out Metal2 2993.28 0.50   0.20 x 1.00
   dsp_data[92]  out Metal2 2997.12 0.50   0.20 x 1.00
   dsp_data[93]  out Metal2 3000.96 0.50   0.20 x 1.00
   dsp_data[94]  out Metal2 3005.28 0.50   0.20 x 1.00
   dsp_data[95]  out Metal2 3009.12 0.50   0.20 x 1.00
   dsp_data[96]  out Metal2 3012.96 0.50   0.20 x 1.00
   dsp_data[97]  out Metal2 3016.80 0.50   0.20 x 1.00
   dsp_data[98]  out Metal2 3020.64 0.50   0.20 x 1.00
   dsp_data[99]  out Metal2 3024.48 0.50   0.20 x 1.00
   dsp_data[100] out Metal2 3028.80 0.50   0.20 x 1.00
   dsp_data[101] out Metal2 3032.64 0.50   0.20 x 1.00
   dsp_data[102] out Metal2 3036.48 0.50   0.20 x 1.00
   dsp_data[103] out Metal2 3040.32 0.50   0.20 x 1.00
   dsp_data[104] out Metal2 3044.16 0.50   0.20 x 1.00
   dsp_data[105] out Metal2 3048.00 0.50   0.20 x 1.00
   dsp_data[106] out Metal2 3052.32 0.50   0.20 x 1.00
   dsp_data[107] out Metal2 3056.16 0.50   0.20 x 1.00
   dsp_data[108] out Metal2 3060.00 0.50   0.20 x 1.00
   dsp_data[109] out Metal2 3063.84 0.50   0.20 x 1.00
   dsp_data[110] out Metal2 3067.68 0.50   0.20 x 1.00
   dsp_data[111] out Metal2 3071.52 0.50   0.20 x 1.00
   dsp_data[112] out Metal2 3075.84 0.50   0.20 x 1.00
   dsp_data[113] out Metal2 3079.68 0.50   0.20 x 1.00
   dsp_data[114] out Metal2 3083.52 0.50   0.20 x 1.00
   dsp_data[115] out Metal2 3087.36 0.50   0.20 x 1.00
   dsp_data[116] out Metal2 3091.20 0.50   0.20 x 1.00
   dsp_data[117] out Metal2 3095.04 0.50   0.20 x 1.00
   dsp_data[118] out Metal2 3099.36 0.50   0.20 x 1.00
   dsp_data[119] out Metal2 3103.20 0.50   0.20 x 1.00
   dsp_data[120] out Metal2 3107.04 0.50   0.20 x 1.00
   dsp_data[121] out Metal2 3110.88 0.50   0.20 x 1.00
   dsp_data[122] out Metal2 3114.72 0.50   0.20 x 1.00
   dsp_data[123] out Metal2 3118.56 0.50   0.20 x 1.00
   dsp_data[124] out Metal2 3122.88 0.50   0.20 x 1.00
   dsp_data[125] out Metal2 3126.72 0.50   0.20 x 1.00
   dsp_data[126] out Metal2 3130.56 0.50   0.20 x 1.00
   dsp_data[127] out Metal2 3134.40 0.50   0.20 x 1.00
   dsp_data[128] out Metal2 3138.24 0.50   0.20 x 1.00
   dsp_data[129] out Metal2 3142.08 0.50   0.20 x 1.00
   dsp_data[130] out Metal2 3145.92 0.50   0.20 x 1.00
   dsp_data[131] out Metal2 3150.24 0.50   0.20 x 1.00
   dsp_data[132] out Metal2 3154.08 0.50   0.20 x 1.00
   dsp_data[133] out Metal2 3157.92 0.50   0.20 x 1.00
   dsp_data[134] out Metal2 3161.76 0.50   0.20 x 1.00
   dsp_data[135] out Metal2 3165.60 0.50   0.20 x 1.00
   dsp_data[136] out Metal2 3169.44 0.50   0.20 x 1.00
   dsp_data[137] out Metal2 3173.76 0.50   0.20 x 1.00
   dsp_data[138] out Metal2 3177.60 0.50   0.20 x 1.00
   dsp_data[139] out Metal2 3181.44 0.50   0.20 x 1.00
   dsp_data[140] out Metal2 3185.28 0.50   0.20 x 1.00
   dsp_data[141] out Metal2 3189.12 0.50   0.20 x 1.00
   dsp_data[142] out Metal2 3192.96 0.50   0.20 x 1.00
   dsp_data[143] out Metal2 3197.28 0.50   0.20 x 1.00
   dsp_data[144] out Metal2 3201.12 0.50   0.20 x 1.00
   dsp_data[145] out Metal2 3204.96 0.50   0.20 x 1.00
   dsp_data[146] out Metal2 3208.80 0.50   0.20 x 1.00
   dsp_data[147] out Metal2 3212.64 0.50   0.20 x 1.00
   dsp_data[148] out Metal2 3216.48 0.50   0.20 x 1.00
   dsp_data[149] out Metal2 3220.80 0.50   0.20 x 1.00
   dsp_data[150] out Metal2 3224.64 0.50   0.20 x 1.00
   dsp_data[151] out Metal2 3228.48 0.50   0.20 x 1.00
   dsp_data[152] out Metal2 3232.32 0.50   0.20 x 1.00
   dsp_data[153] out Metal2 3236.16 0.50   0.20 x 1.00
   dsp_data[154] out Metal2 3240.00 0.50   0.20 x 1.00
   dsp_data[155] out Metal2 3244.32 0.50   0.20 x 1.00
   dsp_data[156] out Metal2 3248.16 0.50   0.20 x 1.00
   dsp_data[157] out Metal2 3252.00 0.50   0.20 x 1.00
   dsp_data[158] out Metal2 3255.84 0.50   0.20 x 1.00
   dsp_data[159] out Metal2 3259.68 0.50   0.20 x 1.00
   dsp_data[160] out Metal2 3263.52 0.50   0.20 x 1.00
   dsp_data[161] out Metal2 3267.84 0.50   0.20 x 1.00
   dsp_data[162] out Metal2 3271.68 0.50   0.20 x 1.00
   dsp_data[163] out Metal2 3275.52 0.50   0.20 x 1.00
   dsp_data[164] out Metal2 3279.36 0.50   0.20 x 1.00
   dsp_data[165] out Metal2 3283.20 0.50   0.20 x 1.00
   dsp_data[166] out Metal2 3287.04 0.50   0.20 x 1.00
   dsp_data[167] out Metal2 3290.88 0.50   0.20 x 1.00
   dsp_data[168] out Metal2 3295.20 0.50   0.20 x 1.00
   dsp_data[169] out Metal2 3299.04 0.50   0.20 x 1.00
   dsp_data[170] out Metal2 3302.88 0.50   0.20 x 1.00
   dsp_data[171] out Metal2 3306.72 0.50   0.20 x 1.00
   dsp_data[172] out Metal2 3310.56 0.50   0.20 x 1.00
   dsp_data[173] out Metal2 3314.40 0.50   0.20 x 1.00
   dsp_data[174] out Metal2 3318.72 0.50   0.20 x 1.00
   dsp_data[175] out Metal2 3322.56 0.50   0.20 x 1.00
   dsp_data[176] out Metal2 3326.40 0.50   0.20 x 1.00
   dsp_data[177] out Metal2 3330.24 0.50   0.20 x 1.00
   dsp_data[178] out Metal2 3334.08 0.50   0.20 x 1.00
   dsp_data[179] out Metal2 3337.92 0.50   0.20 x 1.00
   dsp_data[180] out Metal2 3342.24 0.50   0.20 x 1.00
   dsp_data[181] out Metal2 3346.08 0.50   0.20 x 1.00
   dsp_data[182] out Metal2 3349.92 0.50   0.20 x 1.00
   dsp_data[183] out Metal2 3353.76 0.50   0.20 x 1.00
   dsp_data[184] out Metal2 3357.60 0.50   0.20 x 1.00
   dsp_data[185] out Metal2 3361.44 0.50   0.20 x 1.00
   dsp_data[186] out Metal2 3365.76 0.50   0.20 x 1.00
   dsp_data[187] out Metal2 3369.60 0.50   0.20 x 1.00
   dsp_data[188] out Metal2 3373.44 0.50   0.20 x 1.00
   dsp_data[189] out Metal2 3377.28 0.50   0.20 x 1.00
   dsp_data[190] out Metal2 3381.12 0.50   0.20 x 1.00
   dsp_data[191] out Metal2 3384.96 0.50   0.20 x 1.00
   dsp_data[192] out Metal2 3389.28 0.50   0.20 x 1.00
   dsp_data[193] out Metal2 3393.12 0.50   0.20 x 1.00
   dsp_data[194] out Metal2 3396.96 0.50   0.20 x 1.00
   dsp_data[195] out Metal2 3400.80 0.50   0.20 x 1.00
   dsp_data[196] out Metal2 3404.64 0.50   0.20 x 1.00
   dsp_data[197] out Metal2 3408.48 0.50   0.20 x 1.00
   dsp_data[198] out Metal2 3412.80 0.50   0.20 x 1.00
   dsp_data[199] out Metal2 3416.64 0.50   0.20 x 1.00
   dsp_data[200] out Metal2 3420.48 0.50   0.20 x 1.00
   dsp_data[201] out Metal2 3424.32 0.50   0.20 x 1.00
   dsp_data[202] out Metal2 3428.16 0.50   0.20 x 1.00
   dsp_data[203] out Metal2 3432.00 0.50   0.20 x 1.00
   dsp_data[204] out Metal2 3436.32 0.50   0.20 x 1.00
   dsp_data[205] out Metal2 3440.16 0.50   0.20 x 1.00
   dsp_data[206] out Metal2 3444.00 0.50   0.20 x 1.00
   dsp_data[207] out Metal2 3447.84 0.50   0.20 x 1.00
   dsp_valid     out Metal2 3451.68 0.50   0.20 x 1.00
   ============= === ====== ======= ====== ===========

.. table:: West edge, south to north (91 pins)

   ============= === ====== ====== ======= ===========
   pin           dir layer  x (um) y (um)  size (um)
   ============= === ====== ====== ======= ===========
   clk_reg       in  Metal3 0.50   58.80   1.00 x 0.20
   reg_req       in  Metal3 0.50   71.40   1.00 x 0.20
   reg_write     in  Metal3 0.50   84.00   1.00 x 0.20
   reg_addr[0]   in  Metal3 0.50   96.60   1.00 x 0.20
   reg_addr[1]   in  Metal3 0.50   109.20  1.00 x 0.20
   reg_addr[2]   in  Metal3 0.50   121.80  1.00 x 0.20
   reg_addr[3]   in  Metal3 0.50   134.40  1.00 x 0.20
   reg_addr[4]   in  Metal3 0.50   147.00  1.00 x 0.20
   reg_addr[5]   in  Metal3 0.50   159.60  1.00 x 0.20
   reg_addr[6]   in  Metal3 0.50   172.20  1.00 x 0.20
   reg_addr[7]   in  Metal3 0.50   184.80  1.00 x 0.20
   reg_addr[8]   in  Metal3 0.50   197.40  1.00 x 0.20
   reg_addr[9]   in  Metal3 0.50   210.00  1.00 x 0.20
   reg_wdata[0]  in  Metal3 0.50   222.18  1.00 x 0.20
   reg_wdata[1]  in  Metal3 0.50   234.78  1.00 x 0.20
   reg_wdata[2]  in  Metal3 0.50   247.38  1.00 x 0.20
   reg_wdata[3]  in  Metal3 0.50   259.98  1.00 x 0.20
   reg_wdata[4]  in  Metal3 0.50   272.58  1.00 x 0.20
   reg_wdata[5]  in  Metal3 0.50   285.18  1.00 x 0.20
   reg_wdata[6]  in  Metal3 0.50   297.78  1.00 x 0.20
   reg_wdata[7]  in  Metal3 0.50   310.38  1.00 x 0.20
   reg_wdata[8]  in  Metal3 0.50   322.98  1.00 x 0.20
   reg_wdata[9]  in  Metal3 0.50   335.58  1.00 x 0.20
   reg_wdata[10] in  Metal3 0.50   348.18  1.00 x 0.20
   reg_wdata[11] in  Metal3 0.50   360.78  1.00 x 0.20
   reg_wdata[12] in  Metal3 0.50   373.38  1.00 x 0.20
   reg_wdata[13] in  Metal3 0.50   385.98  1.00 x 0.20
   reg_wdata[14] in  Metal3 0.50   398.58  1.00 x 0.20
   reg_wdata[15] in  Metal3 0.50   411.18  1.00 x 0.20
   reg_ack       out Metal3 0.50   423.78  1.00 x 0.20
   reg_rdata[0]  out Metal3 0.50   435.96  1.00 x 0.20
   reg_rdata[1]  out Metal3 0.50   448.56  1.00 x 0.20
   reg_rdata[2]  out Metal3 0.50   461.16  1.00 x 0.20
   reg_rdata[3]  out Metal3 0.50   473.76  1.00 x 0.20
   reg_rdata[4]  out Metal3 0.50   486.36  1.00 x 0.20
   reg_rdata[5]  out Metal3 0.50   498.96  1.00 x 0.20
   reg_rdata[6]  out Metal3 0.50   511.56  1.00 x 0.20
   reg_rdata[7]  out Metal3 0.50   524.16  1.00 x 0.20
   reg_rdata[8]  out Metal3 0.50   536.76  1.00 x 0.20
   reg_rdata[9]  out Metal3 0.50   549.36  1.00 x 0.20
   reg_rdata[10] out Metal3 0.50   561.96  1.00 x 0.20
   reg_rdata[11] out Metal3 0.50   574.56  1.00 x 0.20
   reg_rdata[12] out Metal3 0.50   587.16  1.00 x 0.20
   reg_rdata[13] out Metal3 0.50   599.76  1.00 x 0.20
   reg_rdata[14] out Metal3 0.50   612.36  1.00 x 0.20
   reg_rdata[15] out Metal3 0.50   624.96  1.00 x 0.20
   rst_core_n    in  Metal3 0.50   637.56  1.00 x 0.20
   rst_adc_n     in  Metal3 0.50   650.16  1.00 x 0.20
   rst_reg_n     in  Metal3 0.50   662.34  1.00 x 0.20
   test_mode     in  Metal3 0.50   674.94  1.00 x 0.20
   scan_en       in  Metal3 0.50   687.54  1.00 x 0.20
   scan_in[0]    in  Metal3 0.50   700.14  1.00 x 0.20
   scan_in[1]    in  Metal3 0.50   712.74  1.00 x 0.20
   scan_in[2]    in  Metal3 0.50   725.34  1.00 x 0.20
   scan_in[3]    in  Metal3 0.50   737.94  1.00 x 0.20
   scan_in[4]    in  Metal3 0.50   750.54  1.00 x 0.20
   scan_in[5]    in  Metal3 0.50   763.14  1.00 x 0.20
   scan_in[6]    in  Metal3 0.50   775.74  1.00 x 0.20
   scan_in[7]    in  Metal3 0.50   788.34  1.00 x 0.20
   scan_in[8]    in  Metal3 0.50   800.94  1.00 x 0.20
   scan_in[9]    in  Metal3 0.50   813.54  1.00 x 0.20
   scan_in[10]   in  Metal3 0.50   826.14  1.00 x 0.20
   scan_in[11]   in  Metal3 0.50   838.74  1.00 x 0.20
   scan_in[12]   in  Metal3 0.50   851.34  1.00 x 0.20
   scan_in[13]   in  Metal3 0.50   863.94  1.00 x 0.20
   scan_in[14]   in  Metal3 0.50   876.12  1.00 x 0.20
   scan_in[15]   in  Metal3 0.50   888.72  1.00 x 0.20
   scan_in[16]   in  Metal3 0.50   901.32  1.00 x 0.20
   scan_in[17]   in  Metal3 0.50   913.92  1.00 x 0.20
   scan_in[18]   in  Metal3 0.50   926.52  1.00 x 0.20
   scan_in[19]   in  Metal3 0.50   939.12  1.00 x 0.20
   scan_out[0]   out Metal3 0.50   951.72  1.00 x 0.20
   scan_out[1]   out Metal3 0.50   964.32  1.00 x 0.20
   scan_out[2]   out Metal3 0.50   976.92  1.00 x 0.20
   scan_out[3]   out Metal3 0.50   989.52  1.00 x 0.20
   scan_out[4]   out Metal3 0.50   1002.12 1.00 x 0.20
   scan_out[5]   out Metal3 0.50   1014.72 1.00 x 0.20
   scan_out[6]   out Metal3 0.50   1027.32 1.00 x 0.20
   scan_out[7]   out Metal3 0.50   1039.92 1.00 x 0.20
   scan_out[8]   out Metal3 0.50   1052.52 1.00 x 0.20
   scan_out[9]   out Metal3 0.50   1065.12 1.00 x 0.20
   scan_out[10]  out Metal3 0.50   1077.72 1.00 x 0.20
   scan_out[11]  out Metal3 0.50   1089.90 1.00 x 0.20
   scan_out[12]  out Metal3 0.50   1102.50 1.00 x 0.20
   scan_out[13]  out Metal3 0.50   1115.10 1.00 x 0.20
   scan_out[14]  out Metal3 0.50   1127.70 1.00 x 0.20
   scan_out[15]  out Metal3 0.50   1140.30 1.00 x 0.20
   scan_out[16]  out Metal3 0.50   1152.90 1.00 x 0.20
   scan_out[17]  out Metal3 0.50   1165.50 1.00 x 0.20
   scan_out[18]  out Metal3 0.50   1178.10 1.00 x 0.20
   scan_out[19]  out Metal3 0.50   1190.70 1.00 x 0.20
   ============= === ====== ====== ======= ===========

.. table:: Supply pins

   === ========= ======= ========== ========== =================== ================
   net layer     stripes width (um) pitch (um) x of the first (um) y (um)
   === ========= ======= ========== ========== =================== ================
   VSS TopMetal1 46      2.20       75.60      23.68               11.12 to 1379.92
   VDD TopMetal1 46      2.20       75.60      29.88               11.12 to 1379.92
   === ========= ======= ========== ========== =================== ================

.. pin table end

Supply
------

The block's supply pins are its TopMetal1 stripes, which run north to south
over the core and sit on the Metal5 straps of the grid. Each stripe of `VSS`
has a stripe of `VDD` 6.2 um east of it. TopMetal2 is left to the chip. The
drop figures below count from these pins, so the chip's TopMetal2 grid must
cross every stripe of both nets and join it with TopVia2 at every crossing.

In run F18 the block draws 236.2 mW at the typical corner on the
sign-off's workload, 199.1 mW of it in the four partitions. Each partition
draws 49.8 mW, which is about 5.0 mA on each of the eight stripes of a net
over it, or 4.3 uA per um of stripe. A 2.2 um TopMetal1 stripe has 9.5 mohm
per um (0.021 ohm per square), so the drop along a stripe midway between
two TopMetal2 straps `P` um apart is 4.3 uA/um x 9.5 mohm/um x P^2 / 8.
That is 0.2 mV (0.02% of 1.2 V) for straps 200 um apart and 9.5 mV (0.79%)
for a stripe fed only at its two ends.

The static drop limit is 3% per rail from the block's pins to any cell,
shared as 1.5% at the top and 1.5% in a partition, because the drops of the
two levels add. The chip's own drop to the block's pins comes on top of it.

.. list-table:: Static drop, run F18
   :header-rows: 1

   * - level
     - limit
     - worst rail
     - source
   * - `tic_top`, partitions as abstracts
     - 1.5%
     - 0.195% (2.34 mV), `VSS`
     - sign-off of the top
   * - `tic_quad`
     - 1.5%
     - 0.090% (1.08 mV), `VDD`
     - sign-off of the partition

The block holds no decoupling cells, because the kit's decap cells break
rule M1.b, and its rows are filled with `sg13g2_fill_1` and `sg13g2_fill_2`
alone. It holds no metal fill. The block was checked with the kit's DRC deck
without its density rules, so metal fill over the block is the chip's, with
the chip's density check.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock pin
     - mode
     - frequency
     - source and relation
   * - `clk_core`
     - `func`
     - 137.5 MHz (7.2727 ns)
     - the converter's clock divider, sample rate / 16
   * - `fwd_clk0` to `fwd_clk3`
     - `func`
     - 137.5 MHz
     - forwarded by each converter quad with its data, phase unknown and
       drifting, asynchronous to `clk_core` and to each other
   * - `clk_reg`
     - `func`
     - 25 MHz (40 ns)
     - the management controller, asynchronous
   * - all six pins, as `test_clk`
     - `scan`
     - 25 MHz (40 ns)
     - the tester, on every clock pin at once

Every clock of the block is timed with 200 ps of setup and 50 ps of hold
uncertainty. At `clk_core` these cover the chip's clock jitter and any
uncertainty that the chip adds at the pin, so the chip must hold both within
200 ps for setup and 50 ps for hold. The same holds at `clk_reg` and, in
`scan`, for `test_clk` on every pin. The block's own tree is timed with 5%
derates early and late, which the uncertainty need not cover.

The input pins are timed with an `sg13g2_buf_4` as driver, clock pins too.
`clk_core` is a large load, 0.27 pF in the slow model, and that driver gives
it a rising slew of 0.44 ns at the slow corner. The chip must drive it at
least as strongly. The timing models are written with that slew at each pin
(0.44, 0.24 and 0.12 ns rising at `clk_core` at the slow, typical and fast
corners).

The insertion delay below is the clock tree path of each clock pin in the
`func` models, rising edge, earliest and latest sink, without derates. The
models are timed through the partitions' netlists, so they count the
partitions' registers and trees too. The partition's own model gives its
inner trees alone, and flat timing gives the latest path with the 5% late
derate.

.. list-table:: Insertion delay in ns, views and flat timing of run F18
   :header-rows: 1

   * - path
     - slow
     - typical
     - fast
   * - `clk_core` pin to the block's registers
     - 3.039 to 3.765
     - 2.012 to 2.538
     - 1.430 to 1.807
   * - `clk_reg` pin to the register port
     - 3.492 to 3.508
     - 2.196 to 2.208
     - 1.499 to 1.509
   * - `fwd_clk<q>` pin to the partition's registers
     - 0.665 to 0.816
     - 0.426 to 0.526
     - 0.294 to 0.366
   * - partition `clk_core` pin to its registers, partition model
     - 1.103 to 1.281
     - 0.725 to 0.841
     - 0.531 to 0.611
   * - partition `fwd_clk` pin to its registers, partition model
     - 0.601 to 0.752
     - 0.387 to 0.485
     - 0.276 to 0.348
   * - `clk_core` pin to any register, flat timing
     - 4.185
     - not run
     - 1.965
   * - `fwd_clk<q>` pin to the capture flops, flat timing
     - 1.006
     - not run
     - 0.439

The converter drives each data bit valid from 1.3 ns before to 1.3 ns after
its edge at the pins, on both edges of its forwarded clock, and the frame pin
on the rising edge alone. The duty cycle of 45 to 55% moves the falling edge
by up to 0.364 ns, which the block adds to the setup uncertainty between
opposite edges. The window is timed at the block's pins, so any skew that
the chip's wiring adds between a quad's data, frame and forwarded clock
narrows it. The chip must route each quad's 30 pins as one matched group.
Inside the block, 100 ps of the arrival spread is the top's share between a
lane's pins and its clock at the partition.

A forwarded clock may take any phase against `clk_core`, and may stop while
`rst_adc_n` is high, but a stop must last at least three periods. A shorter
gap can go unseen, and the quad's lanes then carry later slots in valid words
until its next frame marker (interface specification, Elastic buffer and
alignment).

In `scan` the tester's clock drives all six pins. The scan model relates each
arc to the pin whose tree it passes, so the chip's skew between the six pins
is timed by the chip's own analysis.

Resets
------

Every reset is asserted asynchronously and released synchronously inside the
block. Each can be asserted alone in traffic with the outcome below.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - alone, in traffic
     - minimum length
   * - `rst_core_n`
     - all `clk_core` logic
     - `dsp_valid` low at once, coefficients to their reset values, the
       quads released again once all are ready, the register port waits for
       the core
     - 8 `clk_core` cycles (58.2 ns)
   * - `rst_adc_n`
     - capture, frame lock and buffer write side of all four quads
     - `dsp_valid` low within 4 core cycles, each quad relocks on two frame
       markers, coefficients and counters keep their values
     - 8 forwarded-clock cycles (58.2 ns)
   * - `rst_reg_n`
     - `clk_reg` side of the register port
     - `reg_ack` low, a request in flight dropped, the datapath unaffected
     - 4 `clk_reg` cycles (160 ns)

At power-up `rst_core_n` and `rst_adc_n` must be low together for at least
their minimum length with every clock running, because the core side's
copies of the quads' toggles follow only `rst_adc_n`. `rst_reg_n` has no
order with the other two. A request may start in the first `clk_reg` cycle
after `rst_reg_n` rises, but it is taken only after the port has left reset
(interface specification, Register port). Each reset input is bounded inside
the block by a maximum delay of one core period (7.2727 ns) to its
synchronizer. In `scan`, `test_mode` bypasses the synchronizers and the
resets are tester inputs on `test_clk`.

Port budgets
------------

The budgets below are the block's constraints. An outside delay at the
converter pins counts from the forwarded clock at the block's pin. Every
other outside delay counts from the mean arrival of its clock at the block's
registers (the constraints set it by a reference pin), not from the clock
pin. The chip must therefore time the DSP's and the controller's registers
against the block's insertion, which the timing models carry.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget outside the block
   * - `adc<q>_data`
     - `func`
     - `fwd_clk<q>`, both edges, at the pin
     - input -max 2.336 ns and -min 1.3 ns against the opposite edge
   * - `adc<q>_frame`
     - `func`
     - `fwd_clk<q>`, rising, at the pin
     - input -max 5.973 ns and -min 1.3 ns
   * - `dsp_data`, `dsp_valid`
     - `func`
     - `clk_core`
     - output -max 3.3 ns and -min 0.0 ns
   * - `reg_req`, `reg_write`, `reg_addr`, `reg_wdata`
     - `func`
     - `clk_reg`
     - input -max 16.0 ns and -min 0.0 ns
   * - `reg_ack`, `reg_rdata`
     - `func`
     - `clk_reg`
     - output -max 16.0 ns and -min 0.0 ns
   * - `scan_out`
     - `func`
     - `clk_core`
     - output -max 0.1 ns, only to keep the chain end timed
   * - `rst_core_n`, `rst_adc_n`, `rst_reg_n`
     - `func`
     - none
     - asynchronous
   * - `test_mode`, `scan_en`, `scan_in`
     - `func`
     - none
     - held at 0
   * - every input but the clocks
     - `scan`
     - `test_clk`
     - input -max 16.0 ns and -min 0.0 ns
   * - every output
     - `scan`
     - `test_clk`
     - output -max 16.0 ns and -min 0.0 ns

Every input is driven by an `sg13g2_buf_4` and every output loaded with
10 fF. The budgets count from the mean arrival that the top's sign-off
measures, which it gives by one register whose arrival stands for it (the
reference pin of the constraints it writes). The table gives the late
arrival at that register, with the 5% derate, from flat timing.

.. list-table:: Clock arrival at sign-off's reference register in ns, flat timing of run F18
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - `clk_core`
     - 3.793 (`u_estimator.u_dft.real_product[24]`)
     - 2.469 (`u_estimator.u_dft.real_lower_carry`)
     - 1.713 (`u_output.retimed_data[50]`)
   * - `clk_reg`
     - 3.716 (`u_register_port.pin_wdata[9]`)
     - 2.335 (`u_register_port.held_wdata[7]`)
     - 1.592 (`u_register_port.pin_write`)
   * - `test_clk`, from the `clk_core` pin
     - 3.792 (`u_output.retimed_data[121]`)
     - 2.467 (`est_cfg_wdata[0]`)
     - 1.711 (`u_estimator.read_word[291]`)

Register port
-------------

The register port is a four-phase handshake in `clk_reg`. Every request is
acknowledged, an unmapped address too, and a round trip takes about ten
`clk_reg` cycles.

.. list-table::
   :header-rows: 1

   * - phase
     - host
     - block
   * - 1
     - sets `reg_addr`, `reg_write` and `reg_wdata`, then raises `reg_req`,
       and holds all of them until `reg_ack` is high
     -
   * - 2
     -
     - performs the access in `clk_core` and raises `reg_ack`, with
       `reg_rdata` valid for a read
   * - 3
     - lowers `reg_req`
     -
   * - 4
     -
     - lowers `reg_ack`, and `reg_rdata` returns to 0

A new request may start once `reg_ack` is low. A request made while
`rst_core_n` holds the core in reset is acknowledged after the core leaves
reset. When `rst_core_n` is asserted while a request waits, `reg_ack` can
still rise within two `clk_reg` periods for an access performed before the
reset, which the reset then clears (interface specification, Where requests
meet). A request made while `rst_reg_n` is low is not seen.

Scan
----

`scan` mode is shift at 25 MHz with `test_mode` and `scan_en` at 1 and the
tester's clock on all six clock pins. `test_mode` bypasses the reset
synchronizers and enables every clock gate, and `scan_en` selects the shift
path. The memories are not scanned. Bits 0 to 15 of `scan_in` and `scan_out`
go straight to the partitions, bits `4q` to `4q+3` to quad `q`, and bits 16
to 19 carry the top's own chains.

.. list-table:: Scan chains, run F18
   :header-rows: 1

   * - chains
     - level
     - flops
     - lockup latches
     - shift cycles
   * - `scan_in[4q]` to `[4q+3]`, each quad
     - `tic_quad`
     - 780, 780, 780, 780
     - 0, 0, 1, 0
     - 780, 780, 780, 779
   * - `scan_in[16]` to `[19]`
     - `tic_top`
     - 1037, 1038, 1038, 1038
     - 0, 0, 0, 1
     - 1037, 1038, 1038, 1038

A chain that passes from one clock tree to another, or from falling-edge to
rising-edge flops, gets a lockup latch (`sg13g2_dllrq_1`, open while the
launching clock is low), and no chain ends on the first stage of a
synchronizer. Within each clock the flops are stitched in bands of 15.12 um,
alternating west and east. A full load takes 1,038 cycles. On the final
databases of run F18 the project's scan shift simulation passed a pattern
through all 20 chains of the top in 1,294 cycles, and through the
partition's four chains alone in 1,036 cycles. It runs without the layout's
delays, so it shows the stitching and not the timing of the shift.

Keep-outs and layers
--------------------

The abstract obstructs Metal1 to Metal5 over the whole outline and draws the
supply stripes on TopMetal1, with no halo. It leaves TopMetal1 open between
the stripes, but the block was timed and checked with nothing above Metal5
but its own stripes. The chip must therefore keep its own TopMetal1 wires off
the block, or time them into the block's analysis. Signal access is from the
south on Metal2 and from the west on Metal3.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top's signal routing
     - Metal2 to Metal5
   * - partitions' signal routing
     - Metal2 to Metal4, Metal1 for cell pins
   * - grid
     - Metal1 rails, Metal4 stripes (2.2 um, 50.4 um pitch), Metal5 straps
       (2.6 um, 60.48 um pitch, and 20.16 um over the memories), TopMetal1
       pins (2.2 um, 75.6 um pitch)
   * - TopMetal2
     - not used
   * - keep-out around each partition
     - 3.78 um, one row
   * - keep-out around each memory
     - 10 um
   * - channels between partitions
     - 20.16 um, no cells
   * - utilization at the start of placement
     - 56.0% against the specification's 52%, a listed miss;
       placement density 0.56
   * - cells and macros over the core
     - 85.1% (sign-off of the top)

Timing models
-------------

The `func` model carries the setup and hold values of every input against
its clock pin, the clock-to-output of every output, and the insertion of
every clock pin. The `scan` model is written with `test_mode` and `scan_en`
at 1 and one test clock on each of the six clock pins. One model cannot carry
both modes, because the shift paths exist only with `scan_en` at 1 and the
clock gates and reset bypass change with `test_mode`. The chip times `func`
with the first and `scan` with the second. Both are written for the slew of
the block's driver at each pin but without its delay, one corner in each
session, by OpenSTA through the netlists and sign-off parasitics of both
levels, with the partition's own path exceptions applied to each instance.
Models written with each partition as its Liberty view would inherit the
view's check values, timed at the 0.5 ns input slew that bounds them, and
read the converter pins' setup at slow 0.23 ns earlier than flat timing.

The setup and hold values of a model are timed with the block's 5% derates
on the paths behind the pin, because the chip's analysis does not derate a
check value. The clock-to-output values are derated by the chip like those
of any cell. A model has two limits that the chip must know. Its
clock-to-output arcs hold the latest arrival only, so hold at an output is
timed with that value. Its supply pins appear as plain inputs with no arcs.

The partition's Liberty views, which the top's own sign-off reads for both
modes, hold each check arc at the larger of its `func` and `scan` values,
from one session for each mode and corner, with the 5% derates in the
values. They are timed at 0.5 ns of slew at every data input and with none
for hold, and each data input carries 0.5 ns as its `max_transition`, so
the top's repair and sign-off keep its wires within that slew. Chain
inputs and test controls are timed at the kit's limit of 2.507 ns and have
no bound of their own.

`make model-check` compares each model with flat timing of the routed
hierarchy at the slow and fast corners of both modes, port group by port
group, and allows 0.145 ns at any port, clock edge and transition, a figure
that the plan of the block derives.
`make model-check-selftest` shows that it rejects a model with one arc
removed, one with an arc shifted, and a missing model. A positive figure
below means that the model is optimistic.

.. list-table:: Largest difference of the models from flat timing in ns, views of run F18
   :header-rows: 1

   * - group
     - `func` slow
     - `func` fast
     - `scan` slow
     - `scan` fast
   * - `adc<q>_data`, every quad
     - -0.012 hold, +0.011 setup
     - -0.009 hold, +0.008 setup
     - no path in shift
     - no path in shift
   * - `adc<q>_frame`, every quad
     - -0.011 hold, +0.010 setup
     - -0.008 hold and setup
     - no path in shift
     - no path in shift
   * - `dsp_data`, `dsp_valid`
     - -0.089 setup, +0.080 hold
     - -0.041 setup, +0.037 hold
     - -0.089 setup, +0.080 hold
     - -0.041 setup, +0.037 hold
   * - register port
     - -0.003 setup and hold
     - +0.001 setup, -0.002 hold
     - -0.003 setup, +0.003 hold
     - -0.001 setup, +0.001 hold
   * - `scan_in`, `scan_out`
     - -0.089 setup, +0.080 hold
     - -0.041 setup, +0.037 hold
     - -0.089 setup and hold
     - -0.041 setup and hold

The model check of run F18 passes in all four sessions. The largest
difference of any group is 0.089 ns, pessimistic, at the DSP and scan
outputs at slow, and the largest optimistic one is +0.080 ns, the hold of
the same outputs at slow. The converter pins are within 0.012 ns and the
register port within 0.003 ns, and the `scan` models carry arcs for all 20
chains. In `scan` neither flat timing nor the model times a path from the
converter pins, as expected in shift. Run F8's models failed the check at
the register port inputs and the top's scan inputs (up to 0.213 and
0.295 ns optimistic at slow), whose setup and hold values lacked the 5%
derate of the paths behind them, and their `scan` models had no arcs for
the partitions' chains.

Known limits and open items
---------------------------

The items below apply to run F18. Gate-level simulation is the only
sign-off check among them; the others are limits of the checks, which the
chip must allow for. Flat timing of run F18 passes in both modes at slow
and fast: setup +0.059 ns and hold +0.188 ns in `func` at slow, +0.864 ns
and +0.052 ns at fast, and in `scan` +3.681 ns and +0.188 ns at slow,
+4.034 ns and +0.052 ns at fast. The `clk_core` skew across the block is
0.762 ns at slow against the limit of 0.8 ns and 0.396 ns at fast, and
every lane's arrival spread is within 0.301 ns at slow against 0.35 ns.
The two paths that run F17 failed pass: the enables of the partitions'
register clock gates by +2.087 ns in `func` at slow, and `fall_toggle`'s
reset, which has +1.643 ns of recovery in `func` at slow and no timed path
in `scan`.

.. list-table:: Open items, run F18
   :header-rows: 1

   * - item
     - figure
     - source
   * - top gate-level simulation
     - the sign-off command's own gate-level build fails `calibration`,
       `cal_guards` and `cal_reject` on the calibration status after 26,000
       cycles, and `commit_window` on its 600 us watchdog, on both netlists
       of runs F15, R1, F17 and F18 at every seed, and passes the other
       eight tests on both netlists. The project's own gate-level
       simulation stands in for it, with cell models written from the
       kit's Liberty and the clock gates kept as instances, and runs all
       twelve tests from three random starts. On run F18's final netlist
       35 of 36 runs pass. On run R1's netlists 70 of 72 runs pass, the
       four calibration tests and `resets` among them. Every failing run is
       `registers` at the bench's `+seed=3`, which fails on the RTL too:
       its random commits take effect at 31 of the 32 slot offsets of a
       frame, where the test asks for all 32. A second weakness of the
       testbench, seen on the RTL from two of eight random starts, is that
       `resets` judges the register port before it asserts the resets.
       With the kit's own Verilog cell models, which every stand-in run up
       to run R1 used, Verilator misses the reset in the full netlist and
       `resets` fails
     - sign-off gatesim, a `tool:` row of the pending list, and Own checks
       (Gate-level simulation)
   * - antennas at partition and memory edges
     - the kit's antenna deck made stricter, so that a driver or diode
       counts only from the layer on which it joins the gate, fails on run
       F18's top with 10 gate inputs at cumulative metal ratios of 220.3 to
       272.5 against the tolerated 220 (19 over 200), seven inside the
       partitions near their north-edge pins and three inside memories. Up to a ratio of 220 the check tolerates
       a gate, as the sign-off command's closing notes for this kit allow.
       Sign-off's antenna check passes. The partition's abstract gives its
       pins antenna values on Metal2 only, so the top's repair does not see
       these nets. Run F17's top failed the same check with 7 gate inputs
       at 226.7 to 313.6, and run R1's with 8 gate inputs
       over 220 (13 over 200, up to 268.5) behind partition pins, at top
       gates driven from partition outputs and inside a memory. Diodes
       beside every partition input and every gate that a partition drives
       (`make EDGE_DIODES=1`, trial run F16, not taken into the release)
       left 8 gate inputs over 200 and 2 over 220 after detailed routing
     - Own checks (Stricter antenna check; Run F16), `make antenna-strict`
       and its output on run F18
   * - release
     - release 1.0 is commit 9c8fa2b (tag `v1.0`) on the former RTL, made
       by run R1, and carries the open items of this table with run R1's
       figures. Its databases equal run F15's, whose flat timing passed in
       all four sessions, but its RTL holds the two faults that the present
       RTL mends. Run F18 is not released. The top is not signed off in the
       command's sense while gate-level simulation is open
     - Release 1.0, and the sign-off excerpts of run R1
   * - timing of a scan capture cycle
     - not timed, since the block defines shift only. Flat timing of run
       F18 sets aside the `D` checks of the 16,631 scan flops whose `SCE`
       the mode holds at 1, and the top's sign-off does not search `scan`
       for clock crossings
     - flat timing, sign-off crossings
   * - typical corner in flat timing and the model check
     - not compared. The model check of run F18 covers only the slow and
       fast corners. Flat timing at typical was run once, for the reference
       arrivals above, and passed in both modes
     - flat timing, model check
   * - power
     - 236.2 mW at typical in run F18, from a workload simulated without
       cell delays, so glitch power is left out. Each partition counts with
       the 49.8 mW of its own sign-off
     - sign-off power
