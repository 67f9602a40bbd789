set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 40.0
set reg_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# SHIFT MODE
# scan shift with the resets taken straight from their pins
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $here graupel_pte.common.sdc]

# PORTS
# Every port gets a quarter of the period. Resets and test ports are timed against clk_core, as in
# functional mode, and chain 7 and the register port against clk_reg.
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set core_in [get_ports {smp_* chi_valid chi_last chi_data[*] cho_credit rst_core_n rst_reg_n scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {cho_valid cho_last cho_data[*] chi_credit scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6]}]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set_input_delay {*}$reg -max 10.0 $reg_in
set_input_delay {*}$reg -min 0.0 $reg_in
set_output_delay {*}$reg -max 10.0 $reg_out
set_output_delay {*}$reg -min 0.0 $reg_out

source [file join $here graupel_pte.crossings.sdc]
