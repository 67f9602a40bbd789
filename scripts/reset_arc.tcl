# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_def $::env(DEF)

# CONSTRAINTS
# Test ports free, as the views leave them. With no input delay and no uncertainty, each endpoint's slack is
# the period less its arc: the path delay from the pin plus the check's time, less the endpoint's insertion.
set ::env(PTE_TEST_PORTS_FREE) 1
set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [get_clocks clk_core]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
estimate_parasitics -placement

# ARCS
set period [get_property [get_clocks clk_core] period]
foreach {name pins} [list "clock-gate enables" [get_pins -hierarchical *u_cell/GATE] \
    "asynchronous resets" [get_pins -hierarchical */RESET_B]] {
    set ends [find_timing_paths -from [get_ports rst_core_n] -to $pins -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "$name: no path from rst_core_n"
        continue
    }
    set worst [lindex $ends 0]
    set units {}
    foreach end $ends { dict incr units [lindex [split [get_full_name [get_property $end endpoint]] .] 0] }
    puts [format "%s: %d endpoints, setup arc %.3f ns at %s; endpoints by unit: %s" $name [llength $ends] \
        [expr {$period - [$worst slack] * 1e9}] [get_full_name [get_property $worst endpoint]] $units]
}
