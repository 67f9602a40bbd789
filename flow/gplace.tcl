source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_grid

# GLOBAL PLACEMENT
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
buffer_ports -inputs -outputs
global_placement -timing_driven -skip_io -density $place_density
flow_hook global_placement

source $flow_dir/scan_stitch.tcl
save_stage 3_1_gplace
