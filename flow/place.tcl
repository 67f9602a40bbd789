source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_gplace

# REPAIR AND LEGALIZATION
# Tie cells are copied next to each load, then nets are buffered to the libraries' slew, capacitance and
# fanout limits before the cells are legalized.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
flow_hook placement

source $flow_dir/checks.tcl
save_stage 3_2_place
