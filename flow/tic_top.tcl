# floorplan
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
set sram_face_gap 60.0
set sram_back_gap 20.0
set memory_pattern {memory_([ab])([0-3])}

# placement
# legalizing reach in um, since repeaters dropped over a partition or in a
# full channel must travel to a free row
set displacement {3000 400}
# The estimator's logic packed to 62% beside the memory column, where no
# upright layer crosses a memory, and global routing overflowed there.
set place_density 0.56
set strip_clock clk_reg
set strip_x 11.0
set strip_y 60.0
set pinned_outputs {dsp_data* dsp_valid}
set pinned_rows 6
set scan_chains 4
set scan_band 15.12
set sync_first_stage {*stage1*}
set derate 0.05

# clock trees and repair
set cts_cluster_size 8
set cts_cluster_diameter 50
# Buffers 400 um apart give the shortest tree across the die. The number of
# hold buffers after it varied from 333 to 1,426 between runs at 150 to
# 400 um with no trend, so it does not decide the distance.
set cts_buffer_distance 400
set cts_options {}
set setup_margin 0.0
set hold_margin 0.03
# hold repair may add buffers up to this share of the instances
set hold_buffer_percent 40

# routing
# The band above the partitions carries every eastward bus, so Metal2 and
# Metal3 keep more of their tracks than the usual 0.65 and 0.5.
set layer_adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set gcell_size 7.2

# The top's global routing still overflows. It stops after 15 rounds against
# congestion and detailed routing after ten passes, leaving what remains to
# the reports.
set congestion_iterations 15

# The global router gave up the clock nets' wide rule one batch at a time,
# restarting its rounds against congestion after each batch, so the top's
# clock nets are routed at the default width from the start.
set clock_ndr 0
set route_iterations 10

# The top repairs no antennas yet. Diodes could not be legalized in the
# crowded strip and memory gaps at global routing (run F1) and after
# detailed routing (run F4), and after 881 diodes at global routing the
# incremental reroute had not ended after 50 minutes (run F3). What remains
# is left to sign-off's antenna check.
set antenna_rounds 0
set antennas_after_route 1

# The global router blocks the top routing layer over a macro whose
# obstructions reach the layer below, which would leave Metal5 closed over
# the partitions. TopMetal1 is therefore given to it as the top layer with no
# capacity, and detailed routing keeps to Metal5.
set global_max_layer TopMetal1
