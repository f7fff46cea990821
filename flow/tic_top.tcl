# floorplan
# outline at the RTL freeze
set frozen_die {3471.84 1391.04}
set utilization 0.52
set aspect 2.5
set margin_x 10.08
set margin_y 11.34
set max_layer Metal5
set quad_x 40.32
set quad_y 18.9
set quad_channel 20.16
# One row stays free under each partition for the converter pins' buffers.
set quad_halo 3.78
# The band above the partitions was sized at the freeze as a 66 um channel
# and a row of memories. The memories have since moved east, and the whole
# band holds logic and wires.
set top_channel 66.0
set sram_halo 10.0
# At 60 um the wires leaving a gap westward took 88% of its horizontal
# tracks. The wider gaps take 48 um from the space under the column.
set sram_face_gap 72.0
set sram_back_gap 20.0
set memory_pattern {memory_([ab])([0-3])}

# placement
# Legalizing reach in um. A repeater that repair drops over a partition must
# travel up to the partition's height to the band, since the row under it is
# kept for the converter pin buffers.
set displacement {800 1200}
# The estimator's logic packed to 62% beside the memory column, where no
# upright layer crosses a memory, and global routing overflowed there.
set place_density 0.56
set strip_clock clk_reg
set strip_x 11.0
set strip_y 60.0
set pinned_outputs {dsp_data* dsp_valid}
set pinned_rows 6
set pinned_inputs {adc*_data* adc*_frame}
# estimator read chain: registers of pair N, bit B, in rows west of the column
set chain_registers {^u_estimator\.chain_word\\?\[([0-3])\\?\]\\?\[(\d+)\\?\]}
# Each memory's write-data latches stand in one row over its A_DIN pins, in
# the gap that the pins face: placed freely, they drove A_DIN over long
# wires (run F12: four pins up to 1.078 ns of slew at slow).
set write_latches {^(u_estimator\.u_memory_[ab][0-3])\.write_held\\?\[(\d+)\\?\]$}
set chain_rows 10
set chain_pitch 20.16
set scan_chains 4
set scan_band 15.12
set sync_first_stage {*stage1*}
set derate 0.05

# clock trees and repair
set cts_cluster_size 8
set cts_cluster_diameter 50
# The tree builder builds only below the own distribution's taps. At 100 um
# its first buffer drove 16 on three taps, over the fanout limit of 8.
set cts_buffer_distance 75
set cts_options {}
set setup_margin 0.0
# Repair at the top keeps the two-drive buffer. Without it (run F6),
# electrical repair built fanout trees of sg13g2_dlygate4sd3_1, a delay cell
# that the library describes as a buffer, at about 1.1 ns a stage. The
# stages still take a level_dont_use list where a level sets one.
# Timing repair's unbuffer move undid electrical repair on three reset nets
# in run F5 (a fanout of 48 stayed to sign-off), so electrical repair runs
# again after it.
set repair_design_again 1
set hold_margin 0.03

# own distribution ahead of the tree builder
set clock_buffer sg13g2_buf_16
set clock_fanout 8
set clock_repeater_distance 600
set clock_leaf_span 100
set clock_tap_span 400
set clock_tap_sinks 32
set clock_gate_pattern sg13g2_*lgcp*
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_buf_2}
set clock_delay_guess {sg13g2_dlygate4sd3_1 {0.7 0.32} sg13g2_buf_2 {0.15 0.07}}
# The memories' clock leads their address and controls, whose pins need up
# to 0.85 ns of hold at slow. The lead keeps the memories within the
# block's skew limit of 0.8 ns (0.75 ns at slow gave 1.081 ns in run F8),
# and hold repair takes the rest on the data side. The write data passes a
# latch that is open while the clock is low. The two values keep the delay
# cells' ratio.
set clock_memory_lead {slow 0.35 fast 0.16}
# The write latches shut on their own taps a little ahead of the registers
# that launch their data, enough for the hold of their D (run F12 missed it
# by 0.05 ns at fast with no lead), and less than the memories' lead, whose
# full value set the tree's target 0.24 ns later (trial F13).
set clock_latch_lead {slow 0.15 fast 0.10}

# routed-database ECO, against the flow's own extraction
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# routing
# The band above the partitions carries every eastward bus, so Metal2 and
# Metal3 keep more of their tracks than the usual 0.65 and 0.5.
set layer_adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set gcell_size 7.2

# The global router gave up the clock nets' wide rule one batch at a time,
# restarting its rounds against congestion after each batch, so the top's
# clock nets are routed at the default width from the start.
set clock_ndr 0
# The own trunk and band wires (a few dozen nets) keep their double width and
# spacing: without it the trunk's 2.4 mm on Metal5 had default width.
set clock_ndr_kept {clock_trunk}
# The fanout nets of the estimator's data clock gate run through the memory
# column's gaps. With the wide rule the router gave it up on them one net at
# a time under congestion, restarting its rounds after each, and the first
# route took 39 minutes and antenna repair did not finish (run F17); without
# it the same first route took 2 minutes.
set clock_ndr_stripped {clock_gate*}

# Antenna repair may hop a long Metal2 or Metal3 run up to a higher layer as
# well as add a diode, since diodes alone found no legal site in the crowded
# strip and memory gaps (runs F1 and F4).
set antenna_options {}

# The global router blocks the top routing layer over a macro whose
# obstructions reach the layer below, which would leave Metal5 closed over
# the partitions. TopMetal1 is therefore given to it as the top layer with no
# capacity, and detailed routing keeps to Metal5.
set global_max_layer TopMetal1

# Antenna repair at global routing runs in a session of its own, on the
# database that the routing session wrote after repair (flow/antenna.tcl):
# in the routing session its reroutes did not end (run F17).
set antenna_session 1
