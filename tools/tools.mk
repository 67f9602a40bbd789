THREADS ?= 8

# SYNTHESIS
# tools/synth.tcl TOP LANES SDC NETLIST REPORT_DIR SOURCES...
SYNTH = gatesyn tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl

# LAYOUT
# Takes OpenROAD's command line and Tcl. PNR_HOOKS may name a file of the tool's own commands for the
# flow's hook points.
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS = tools/layout_hooks.tcl
