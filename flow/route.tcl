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

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b) beside some neighbours.
filler_placement $fill_cells
global_connect
flow_hook fill

# CHECKS AND REPORTS
# The final database and DEF are written before any extraction, which would drop the router's patches.
set failures {}
set channel [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} { lappend failures "$markers routing violations, see route_drc.rpt" }
with_output_to_variable text { check_placement -verbose -report_file_name $reports/final_placement.rpt }
if {[regexp -nocase {violation|error} $text]} { lappend failures "placement: see final_placement.rpt" }
set antennas [check_antennas -report_file $reports/final_antennas.txt]
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
save_stage 6_final
write_verilog $results/6_final.v

read_constraints_after_tree [list extract_for_timing $results/6_final.spef]
write_timing_summary $reports/route_timing.txt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/route_hold_paths.txt
if {[llength $failures] > 0} {
    foreach failure $failures { puts "ROUTE CHECK FAILED: $failure" }
    error "route: [llength $failures] checks failed"
}
