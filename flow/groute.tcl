source [file join [file dirname [info script]] load.tcl]
load_stage 4_1_cts {slow fast}
read_constraints_after_tree {estimate_parasitics -placement}
apply_pin_budgets

# LAYERS
# Signals route on Metal2 to TopMetal1, with Metal1 left to the rails and the cells' own pins. TopMetal2
# belongs to the chip. Capacity is cut hardest on Metal2, where the pins crowd, to keep detailed routing short.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The route stops on any overflow. The congestion report stays for the next run to read.
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
write_timing_summary $reports/groute_timing_before_repair.txt

# REPAIR ON GLOBAL ROUTES
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
check_antennas -report_file $reports/groute_antennas.txt
flow_hook global_route

# REPORTS
read_constraints_as_written
estimate_parasitics -global_routing
write_timing_summary $reports/groute_timing.txt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/groute_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
write_guides $results/5_1_groute.guide
save_stage 5_1_groute
