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

# The core reset's arc at the block's pin is the test-mode bypass through this tree, and a repair that sized
# the tree down to sg13g2_buf_1 made it 2.45 ns in release 2.0. Each tree is therefore driven by a strong
# buffer beside its source and held, buffers and nets, through every later repair.
proc hold_reset_tree {net} {
    set block [ord::get_db_block]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver ne ""} {
        set name "reset_tree_[$net getId]_root"
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $::reset_root_cell] "${name}_buffer"]
        set branch [odb::dbNet_create $block $name]
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $branch } }
        [$root findITerm A] connect $net
        [$root findITerm X] connect $branch
        lassign [load_position $driver] x y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        set net $branch
    }
    set held 0
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach branch $nets {
            $branch setDoNotTouch 1
            foreach iterm [$branch getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} { $inst setDoNotTouch 1; incr held; continue }
                if {[string match reset_tree_* [$inst getName]] && [$iterm isInputSignal]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    global_connect
    puts "reset tree: [$net getName] held with $held buffers"
}
foreach net $reset_nets { hold_reset_tree $net }

# MACRO TIE PINS
# Tie cells are copied next to each load. A macro's tied pins that stand next to each other along its pin edge
# then share one cell, up to eight pins a cell, so that the router joins neighbouring pins of one net. Two tie
# nets side by side at a turned macro's pins left a Metal2 spacing marker that the router did not clear. The
# shared nets are held, since the repairs below otherwise give each pin its own tie cell again.
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
proc tie_kind {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return [[[$other getInst] getMaster] getName]
        }
    }
    return ""
}
set merged 0
set shared [dict create]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend pins [list [$box xCenter] [$box yCenter] $iterm]
    }
    set xs [lmap pin $pins { lindex $pin 0 }]
    set ys [lmap pin $pins { lindex $pin 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set run_kind ""
    set run_net ""
    set run_count 0
    foreach pin [lsort -real -index $axis $pins] {
        set iterm [lindex $pin 2]
        set kind [tie_kind $iterm]
        if {$kind ne "" && $kind eq $run_kind && $run_count < $max_tie_loads} {
            set net [$iterm getNet]
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set cell [$other getInst] } }
            $iterm disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            $iterm connect $run_net
            dict set shared [$run_net getName] $run_net
            incr run_count
            incr merged
        } else {
            set run_kind $kind
            set run_net [expr {$kind eq "" ? "" : [$iterm getNet]}]
            set run_count 1
        }
    }
}
dict for {name net} $shared { $net setDoNotTouch 1 }
puts "macro ties: $merged tie cells taken out, their pins joined to a neighbour's cell, [dict size $shared] shared nets held"
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_before_sizing.txt
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
flow_hook placement
save_stage 3_2_place
write_verilog $results/3_2_place.v
