source [file join [file dirname [info script]] load.tcl]
load_stage 5_1_groute {slow fast}
read_guides $results/5_1_groute.guide
read_constraints_after_tree {estimate_parasitics -global_routing}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $reports/route_drc.rpt -verbose 1 {*}[tool_options detailed_route]
flow_hook detailed_route
save_stage 5_2_route
