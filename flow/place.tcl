source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_gplace
apply_pin_budgets

# REPAIR AND LEGALIZATION
# Tie cells are copied next to each load, nets are buffered to the libraries' slew, capacitance and fanout
# limits, and late paths are sized and buffered before the cells are legalized.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
source $flow_dir/scan_enable.tcl

# RESET TREES
# A reset net that reaches more registers than one buffer may drive gets a tree by location too. Left to
# repair, the core reset became a string of 14 buffers across the die. Tie cells are left to their own repair.
set reset_nets {}
foreach net [$block getNets] {
    set resets 0
    set tied 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$resets > 8 && !$tied} { lappend reset_nets $net }
}
foreach net $reset_nets { buffer_tree $net sg13g2_buf_4 8 reset_tree_[$net getId] }
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_before_sizing.txt
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
flow_hook placement
save_stage 3_2_place
write_verilog $results/3_2_place.v
