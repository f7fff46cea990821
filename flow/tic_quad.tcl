# floorplan
set utilization 0.58
set margin_x 4.8
set margin_y 3.78
set max_layer Metal4

# placement
set place_density 0.68
set scan_chains 4
set scan_band 15.12
set sync_first_stage {*stage1*}
set derate 0.05
