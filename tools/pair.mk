# GRAUPEL_PAIR SYNTHESIS
# tools/synth_pair.tcl NETLIST REPORT_DIR SOURCE: the top over graupel_pte's slow view, with no cells of its own
SYNTH_PAIR = gatesyn tools/synth_pair.tcl
