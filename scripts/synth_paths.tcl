# LIBRARIES AND DESIGN
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# WIRES
# Nets take the kit's wire load for their fan-out, a stand-in for the placed wire that the netlist lacks.
set_wire_load_mode top
set_wire_load_model -name $::env(WIRE_LOAD)

# CLOCK GATES
# The netlist has no clock tree, so the clock nets carry no load and only the gate cells add insertion.
set_propagated_clock [all_clocks]
set_drive 0 [get_ports {clk_core clk_reg}]
set_input_transition 0.15 [get_ports {clk_core clk_reg}]
set clock_nets {}
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical *u_cell/CLK]] {
    lappend clock_nets [get_nets -of_objects $pin]
}
set_load -subtract_pin_load 0 [lsort -unique $clock_nets]

# HIGH FAN-OUT
# Synthesis leaves the buffering of nets with many loads to layout, so the fan-out wire load would time them as
# single wires. They are taken as ideal here and listed in the report.
set wide_nets {}
foreach net [get_nets -hierarchical *] {
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads > 32 && [lsearch -exact $clock_nets $net] < 0} {
        lappend wide_nets $net
    }
}
set_load -subtract_pin_load 0 $wide_nets

# GROUPS
# A group is a register or pin name with its bit index, trailing cell suffix and gate path removed.
proc group_name {pin} {
    set name [get_full_name $pin]
    regsub {\$_[A-Z0-9_]+/[A-Z_]+$} $name {} name
    regsub {/[A-Z_0-9]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\\} $name {} name
    return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path $paths {
    set clock [get_name [get_property $path endpoint_clock]]
    if {$clock ne "clk_core"} continue
    set key "[group_name [get_property $path startpoint]] -> [group_name [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack 1]
    } else {
        lassign [dict get $worst $key] low count
        dict set worst $key [list [expr {min($low, $slack)}] [incr count]]
    }
}

set out [open $::env(PATHS_OUT) w]
foreach net $wide_nets {
    puts $out "ideal net [get_full_name $net]"
}
puts $out [format "%9s %6s  %s" "slack_ns" "ends" "from -> to"]
foreach key [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
    lassign [dict get $worst $key] slack count
    puts $out [format "%9.3f %6d  %s" $slack $count $key]
}
close $out

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $::env(PATHS_OUT).detail
report_tns
report_wns
