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

# Options that the hooks add to one command of the flow, empty for a tool without extras
proc tool_options {command} {
    if {[info exists ::tool_options($command)]} { return $::tool_options($command) }
    return {}
}

# Scan twin of a plain flop, or empty
proc scan_twin {name} {
    if {[regexp {^sg13g2_(dfrbpq?_[0-9])$} $name -> base]} { return sg13g2_s$base }
    return ""
}

# Edge of a macro that its signal pins lie on, by their mean position
proc macro_pin_edge {inst} {
    set box [$inst getBBox]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    if {$count == 0} { error "macro [$inst getName] has no placed signal pins" }
    set fx [expr {($sx / $count - [$box xMin]) / double([$box getDX])}]
    set fy [expr {($sy / $count - [$box yMin]) / double([$box getDY])}]
    expr {$fy < 0.1 ? "south" : $fy > 0.9 ? "north" : $fx < 0.1 ? "west" : $fx > 0.9 ? "east" : "inside"}
}

# Keep-out of a macro in database units, x0 y0 x1 y1: the pin halo on its pin edge and the side halo on the
# other three
proc macro_keepout {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set pin [expr {round($::macro_pin_halo * $dbu)}]
    set side [expr {round($::macro_side_halo * $dbu)}]
    set box [$inst getBBox]
    set edge [macro_pin_edge $inst]
    list [expr {[$box xMin] - ($edge eq "west" ? $pin : $side)}] [expr {[$box yMin] - ($edge eq "south" ? $pin : $side)}] \
        [expr {[$box xMax] + ($edge eq "east" ? $pin : $side)}] [expr {[$box yMax] + ($edge eq "north" ? $pin : $side)}]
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
# Once the tree stands, the delays count from the registers' mean clock arrival, as the constraints' own do.
proc apply_pin_budgets {} {
    set period [get_property [get_clocks clk_core] period]
    set clock [at_mean_arrival clk_core]
    set_input_delay {*}$clock -max [expr {$period - $::chain_pin_budget - $::capture_allowance}] \
        [get_ports {chi_valid chi_last chi_data[*] cho_credit}]
    set_output_delay {*}$clock -max [expr {$period - $::chain_pin_budget - $::launch_allowance}] \
        [get_ports {cho_valid cho_last cho_data[*] chi_credit}]
}

# Reads the slow corner alone, or each named corner's libraries (LIB_SLOW, LIB_FAST) under its own name.
proc read_corner_libraries {corners} {
    if {$corners eq "slow"} {
        foreach lib $::env(LIB_SLOW) { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIB_[string toupper $corner]) { read_liberty -corner $corner $lib }
    }
}

proc load_stage {name {corners slow}} {
    read_corner_libraries $corners
    read_db $::results/$name.odb
    read_constraints
}

# Once the tree stands, the port budgets count from the registers' mean clock arrival, so the constraints are
# read again over the current parasitics. The argument is the command that gives the parasitics.
proc read_constraints_after_tree {parasitics} {
    {*}$parasitics
    read_constraints_as_written
}

proc read_constraints_as_written {} {
    set ::clock_tree_built 1
    set log $::reports/read_sdc_tree.log
    log_begin $log
    read_sdc $::env(SDC_FUNC)
    log_end
    set channel [open $log]
    set warnings [regexp -all -line {^\[(WARNING|ERROR) } [read $channel]]
    close $channel
    if {$warnings > 0} { error "constraints: $warnings warnings while reading $::env(SDC_FUNC) again, see $log" }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# Worst setup and hold slack at each corner, and the total negative slack over all
proc write_timing_summary {file} {
    set channel [open $file w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach {check path} {setup max hold min} {
            with_output_to_variable text { report_checks -path_delay $path -scenes $corner -format slack_only -digits 3 }
            set slacks [lmap word [regexp -all -inline -line {\s-?\d+\.\d+$} $text] { string trim $word }]
            if {[llength $slacks] == 0} { error "timing summary: no $check slack at $corner" }
            puts $channel [format "%-5s %-5s worst slack %.3f ns" $corner $check [tcl::mathfunc::min {*}$slacks]]
        }
    }
    with_output_to_variable text { report_tns -max -digits 3; report_tns -min -digits 3 }
    puts -nonewline $channel $text
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# Extracted parasitics reach the timer through a SPEF file.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
