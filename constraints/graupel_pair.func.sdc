set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 6.666
set reg_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# FUNCTIONAL MODE
# The flow leaves scan_en and test_mode free, so that their ports are buffered and their paths timed.
# Sign-off holds both low.
if {![info exists ::env(PAIR_TEST_PORTS_FREE)]} {
    # scan shift and reset bypass are off in functional operation
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join $here graupel_pair.common.sdc]

# SAMPLE PORTS
set core [at_mean_arrival clk_core]
set sample [get_ports {ch0_smp_* ch1_smp_*}]
set_input_delay {*}$core -max 3.6 $sample
set_input_delay {*}$core -min 0.0 $sample

# REPORT CHAIN
set chain_in [get_ports {chi_valid chi_last chi_data[*] cho_credit}]
set chain_out [get_ports {cho_valid cho_last cho_data[*] chi_credit}]
set_input_delay {*}$core -max 2.8 $chain_in
set_input_delay {*}$core -min 0.0 $chain_in
set_output_delay {*}$core -max 2.8 $chain_out
set_output_delay {*}$core -min 0.0 $chain_out

# REGISTER PORTS
set reg [at_mean_arrival clk_reg]
set reg_in [get_ports {ch0_reg_req ch0_reg_we ch0_reg_addr[*] ch0_reg_wdata[*]
    ch1_reg_req ch1_reg_we ch1_reg_addr[*] ch1_reg_wdata[*]}]
set reg_out [get_ports {ch0_reg_ack ch0_reg_rdata[*] ch1_reg_ack ch1_reg_rdata[*]}]
set_input_delay {*}$reg -max 20.0 $reg_in
set_input_delay {*}$reg -min 0.0 $reg_in
set_output_delay {*}$reg -max 20.0 $reg_out
set_output_delay {*}$reg -min 0.0 $reg_out

# RESETS AND TEST PORTS
# Shared by both instances, and timed against clk_core with a quarter of its period.
set test_in [get_ports {rst_core_n rst_reg_n scan_en test_mode}]
set_input_delay {*}$core -max [expr {$core_period / 4}] $test_in
set_input_delay {*}$core -min 0.0 $test_in

# SCAN CHAINS
# Chains 0 to 6 of each instance shift on clk_core and chain 7 on clk_reg, each with a quarter of its
# clock's period.
set core_scan_in {}
set core_scan_out {}
foreach channel {ch0 ch1} {
    foreach i {0 1 2 3 4 5 6} {
        lappend core_scan_in ${channel}_scan_in\[$i\]
        lappend core_scan_out ${channel}_scan_out\[$i\]
    }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max [expr {$core_period / 4}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {$core_period / 4}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set reg_scan_in [get_ports {ch0_scan_in[7] ch1_scan_in[7]}]
set reg_scan_out [get_ports {ch0_scan_out[7] ch1_scan_out[7]}]
set_input_delay {*}$reg -max 10.0 $reg_scan_in
set_input_delay {*}$reg -min 0.0 $reg_scan_in
set_output_delay {*}$reg -max 10.0 $reg_scan_out
set_output_delay {*}$reg -min 0.0 $reg_scan_out

source [file join $here graupel_pair.crossings.sdc]
