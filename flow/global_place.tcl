source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl
read_stage 3_pdn
read_constraints $::env(SDC)
set_parasitics

# timing-driven placement stays off, since it has failed with scan flops on this kit
global_placement -density $place_density

# chains by location, once the flops have places
stitch_scan $scan_chains $scan_band $sync_first_stage
if {$level eq "tic_top"} {
  join_partition_chains tic_quad
}
global_connect

write_stage 4_global_place
