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
# Placement and repair leave scan_en and test_mode free, so that shift and reset bypass paths are timed and
# repaired at the functional clock. Sign-off holds both low.
if {![info exists ::env(PTE_TEST_PORTS_FREE)]} {
    # scan shift and reset bypass are off in functional operation
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join $here graupel_pte.common.sdc]

# SAMPLE PORT
set core [at_mean_arrival clk_core]
set sample [get_ports {smp_valid smp_i0[*] smp_q0[*] smp_i1[*] smp_q1[*]}]
set_input_delay {*}$core -max 3.6 $sample
set_input_delay {*}$core -min 0.0 $sample

# REPORT CHAIN
set chain_in [get_ports {chi_valid chi_last chi_data[*] cho_credit}]
set chain_out [get_ports {cho_valid cho_last cho_data[*] chi_credit}]
set_input_delay {*}$core -max 2.8 $chain_in
set_input_delay {*}$core -min 0.0 $chain_in
set_output_delay {*}$core -max 2.8 $chain_out
set_output_delay {*}$core -min 0.0 $chain_out

# REGISTER PORT
set reg [at_mean_arrival clk_reg]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 20.0 $reg_in
set_input_delay {*}$reg -min 0.0 $reg_in
set_output_delay {*}$reg -max 20.0 $reg_out
set_output_delay {*}$reg -min 0.0 $reg_out

# RESETS AND TEST PORTS
# Both resets and both test ports reach the two domains. They are timed against clk_core, the faster clock,
# with a quarter of its period, and their paths into clk_reg are bounded as crossings.
set test_in [get_ports {rst_core_n rst_reg_n scan_en test_mode}]
set_input_delay {*}$core -max [expr {$core_period / 4}] $test_in
set_input_delay {*}$core -min 0.0 $test_in

# SCAN CHAINS
# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg, each with a quarter of its clock's period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {$core_period / 4}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {$core_period / 4}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$reg -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]

source [file join $here graupel_pte.crossings.sdc]
