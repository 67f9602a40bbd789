set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
source $flow_dir/settings.tcl

# Tool-specific additions, kept apart from the flow.
proc flow_hook {name} {
    if {[info commands ::hook_$name] ne ""} { ::hook_$name }
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

# Scan twin of a plain flop, or empty
proc scan_twin {name} {
    if {[regexp {^sg13g2_(dfrbpq?_[0-9])$} $name -> base]} { return sg13g2_s$base }
    return ""
}

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    foreach lib $::env(LIB_SLOW) { read_liberty $lib }
}

# Reads the functional constraints and stops on any warning from them, such as a name that matches nothing.
proc read_constraints {} {
    set ::clock_tree_built 0
    set ::env(PTE_TEST_PORTS_FREE) 1
    set log $::reports/read_sdc.log
    log_begin $log
    read_sdc $::env(SDC_FUNC)
    log_end
    set channel [open $log]
    set warnings [regexp -all -line {^\[(WARNING|ERROR) } [read $channel]]
    close $channel
    if {$warnings > 0} { error "constraints: $warnings warnings while reading $::env(SDC_FUNC), see $log" }
    source $::env(PLATFORM_DIR)/setRC.tcl
    flow_hook constraints
}

# Holds the report chain's pin paths to their own budget inside the block while placing and repairing, as if
# an abutted neighbour took the rest of the period. Reports and checks use the constraints as written.
proc apply_pin_budgets {} {
    set period [get_property [get_clocks clk_core] period]
    set_input_delay -clock clk_core -max [expr {$period - $::chain_pin_budget - $::capture_allowance}] \
        [get_ports {chi_valid chi_last chi_data[*] cho_credit}]
    set_output_delay -clock clk_core -max [expr {$period - $::chain_pin_budget - $::launch_allowance}] \
        [get_ports {cho_valid cho_last cho_data[*] chi_credit}]
}

proc load_stage {name} {
    foreach lib $::env(LIB_SLOW) { read_liberty $lib }
    read_db $::results/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
