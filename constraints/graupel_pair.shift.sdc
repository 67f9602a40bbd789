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

source [file join $here graupel_pair.common.sdc]

# PORTS
# Every port gets a quarter of the period. Resets, test ports and the chains 0 to 6 are timed against
# clk_core, and chain 7 and the register ports against clk_reg.
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set core_scan_in {}
set core_scan_out {}
foreach channel {ch0 ch1} {
    foreach i {0 1 2 3 4 5 6} {
        lappend core_scan_in ${channel}_scan_in\[$i\]
        lappend core_scan_out ${channel}_scan_out\[$i\]
    }
}
set core_in [get_ports [concat {ch0_smp_* ch1_smp_* chi_valid chi_last chi_data[*] cho_credit rst_core_n rst_reg_n
    scan_en test_mode} $core_scan_in]]
set core_out [get_ports [concat {cho_valid cho_last cho_data[*] chi_credit} $core_scan_out]]
set reg_in [get_ports {ch0_reg_req ch0_reg_we ch0_reg_addr[*] ch0_reg_wdata[*] ch1_reg_req ch1_reg_we
    ch1_reg_addr[*] ch1_reg_wdata[*] ch0_scan_in[7] ch1_scan_in[7]}]
set reg_out [get_ports {ch0_reg_ack ch0_reg_rdata[*] ch1_reg_ack ch1_reg_rdata[*] ch0_scan_out[7] ch1_scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set_input_delay {*}$reg -max 10.0 $reg_in
set_input_delay {*}$reg -min 0.0 $reg_in
set_output_delay {*}$reg -max 10.0 $reg_out
set_output_delay {*}$reg -min 0.0 $reg_out

source [file join $here graupel_pair.crossings.sdc]
