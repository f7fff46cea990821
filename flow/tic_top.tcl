# floorplan
set utilization 0.52
set aspect 2.5
set margin_x 10.08
set margin_y 11.34
set max_layer Metal5
set quad_x 40.32
set quad_y 18.9
set quad_channel 20.16
set quad_halo 5.0
set top_channel 66.0
set sram_pitch 606.48
set sram_halo 10.0
set sram_face_gap 50.0
set sram_back_gap 30.0
set memory_pattern {memory_([ab])([0-3])}

# placement
set place_density 0.62
set scan_chains 4
set scan_band 15.12
set sync_first_stage {*stage1*}
set derate 0.05
