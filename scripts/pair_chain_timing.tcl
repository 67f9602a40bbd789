set kind $::env(CHAIN_KIND)
set corner $::env(CHAIN_CORNER)

# DESIGN
# With graupel_pte's timing view (CHAIN_KIND model), or flat through both instances' netlists (flat).
foreach lib $::env(CHAIN_LIBS) { read_liberty $lib }
if {$kind eq "flat"} { read_verilog $::env(CHAIN_BLOCK_NETLIST) }
read_verilog $::env(CHAIN_TOP_NETLIST)
link_design -hier graupel_pair

# PARASITICS
# The top's own, and in flat timing each instance's from the block's parasitics.
read_spef $::env(CHAIN_TOP_SPEF)
if {$kind eq "flat"} {
    foreach inst {u_ch0 u_ch1} { read_spef -path $inst $::env(CHAIN_BLOCK_SPEF) }
}

# CONSTRAINTS
# A block before its tree is timed with ideal clocks on both sides, since its view then stands for the
# registers at the clock edge. A block with a tree is timed with propagated clocks.
set ::clock_tree_built $::env(CHAIN_TREE)
set ::env(PAIR_TEST_PORTS_FREE) 1
read_sdc $::env(CHAIN_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# The constraints count the input delay of the resets and test ports from the mean register arrival, which
# flat timing finds inside the instances and the views cannot see. Both kinds count it from the clock at the
# pair's port instead, so that the crossings below start alike.
set test_in [get_ports {rst_core_n rst_reg_n scan_en test_mode}]
set_input_delay -clock clk_core -max 2.0 $test_in
set_input_delay -clock clk_core -min 0.0 $test_in

# The constraints leave the instances underated, because their views hold the derates. Flat timing reaches
# through the instances into their cells, which take the 5% derates of the design instead.
if {$kind eq "flat"} {
    set_timing_derate -early 0.95 -cell_delay [get_cells {u_ch0 u_ch1}]
    set_timing_derate -late 1.05 -cell_delay [get_cells {u_ch0 u_ch1}]
}

# CHAIN PATHS
# Each path is named by the pin of u_ch1 or u_ch0 that it enters, with its setup and hold slack.
set entries {}
foreach pin [get_pins u_ch1/chi_*] {
    if {[get_property $pin direction] eq "input"} { lappend entries $pin }
}
lappend entries [get_pins u_ch0/cho_credit]
set channel [open $::env(CHAIN_REPORT) w]
foreach pin $entries {
    set slacks {}
    foreach side {max min} {
        set ends [find_timing_paths -through $pin -path_delay $side]
        if {[llength $ends] == 0} { error "chain: no $side path through [get_full_name $pin]" }
        lappend slacks [format %.4f [get_property [lindex $ends 0] slack]]
    }
    puts $channel [concat [get_full_name $pin] $corner $slacks]
}

# CROSSINGS INTO CLK_REG
# Each reset and test port reaches clk_reg registers in both instances, bounded without clock latency. The path
# is named by the instance pin and the capturing clock, with its setup slack alone, because the constraints
# cut hold on the crossing.
foreach port {rst_core_n rst_reg_n scan_en test_mode} {
    foreach inst {u_ch0 u_ch1} {
        set ends [find_timing_paths -from [get_ports $port] -through [get_pins $inst/$port] \
            -to [get_clocks clk_reg] -path_delay max]
        if {[llength $ends] == 0} { error "chain: no path from $port through $inst/$port into clk_reg" }
        puts $channel "$inst/$port:clk_reg $corner [format %.4f [get_property [lindex $ends 0] slack]] -"
    }
}
close $channel
