lassign $argv top lanes sdc netlist reports
set sources [lrange $argv 5 end]
file mkdir $reports

# LIBRARIES
# The slow corner, standard cells first since the first library sets the units, and the SRAM views last.
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)

# Scan flops come in after the floorplan, and delay cells only from hold repair. The clock gate is freed
# for its wrapper, and no other gate is inferred.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dl?*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# RULES
# Registers pair by name with the RTL, so the sign-off structure check and equivalence see every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_reg_n}
set_thread_count $::env(THREADS)

# DESIGN
read_rtl -top $top -parameter LANES=$lanes $sources
read_sdc -read_dir /opt/signoff $sdc

# Cells are derated 5% over the layout's late derate, to leave the margin that placement loses on long wires.
set_timing_derate -late 1.10 -cell_delay

# Paths between registers are lengthened by 15% in synthesis's layout estimate. Without it synthesis builds every
# path to just meet the period, so the gated captures' early clock, the wire and the grounded fill that the layout
# adds find no margin at 6.666 ns.
set_layout_estimate -figures {derate 0.15}

synthesize
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks > $reports/synth_checks.txt
write_netlist $netlist
