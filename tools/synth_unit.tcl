lassign $argv top lanes resets netlist
set sources [lrange $argv 4 end]

# LIBRARIES
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)

# RULES
# As the block's synthesis, so that each register keeps its name and polarity for the proof. A unit has no
# constraints of its own here, since only its function is judged.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dl?*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets] > 0} {
    set_reset_inputs $resets
}
set_thread_count $::env(THREADS)

# DESIGN
# LANES is given only to a unit that has it.
if {$lanes ne "-"} {
    read_rtl -top $top -parameter LANES=$lanes $sources
} else {
    read_rtl -top $top $sources
}
synthesize
write_netlist $netlist
