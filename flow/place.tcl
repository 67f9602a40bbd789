source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_gplace
apply_pin_budgets

# REPAIR AND LEGALIZATION
# Tie cells are copied next to each load, nets are buffered to the libraries' slew, capacitance and fanout
# limits, and late paths are sized and buffered before the cells are legalized.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set dbu [$block getDefUnits]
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
puts "macro ties: $merged tie cells taken out, their pins joined to a neighbour's cell, [dict size $shared] shared nets held"

# CELL TIE PINS
# Every flop without a reset in the RTL is a scan flop with its reset pin tied high, and the tie repair gives
# each one a cell of its own. These loads are grouped by kind and nearest neighbour. From the westmost load
# not yet grouped, its nearest free loads join while the group still fits in a square of tie_share_reach, up to
# max_tie_loads, and the group keeps the tie cell nearest its middle. The spare pool keeps its own ties.
set tie_loads [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [dict exists $shared [$net getName]] || [llength [$net getITerms]] != 2} continue
    set load [lindex [lmap iterm [$net getITerms] { expr {$iterm ne $output ? $iterm : [continue]} }] 0]
    set other [$load getInst]
    if {[[$other getMaster] isBlock] || [string match spare_* [$other getName]]} continue
    set box [$other getBBox]
    dict lappend tie_loads $master [list [$box xCenter] [$box yCenter] $load $inst $net]
}

set reach [expr {round($tie_share_reach * $dbu)}]
set tie_groups {}
dict for {master loads} $tie_loads {
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set bins [dict create]
    for {set index 0} {$index < [llength $loads]} {incr index} {
        lassign [lindex $loads $index] x y
        dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
    }
    set grouped [lrepeat [llength $loads] 0]
    for {set seed 0} {$seed < [llength $loads]} {incr seed} {
        if {[lindex $grouped $seed]} continue
        lassign [lindex $loads $seed] x0 y0

        # Free loads within one reach of the seed on either axis, nearest first
        set near {}
        foreach column [list [expr {$x0 / $reach - 1}] [expr {$x0 / $reach}] [expr {$x0 / $reach + 1}]] {
            foreach row [list [expr {$y0 / $reach - 1}] [expr {$y0 / $reach}] [expr {$y0 / $reach + 1}]] {
                if {![dict exists $bins [list $column $row]]} continue
                foreach index [dict get $bins [list $column $row]] {
                    if {$index == $seed || [lindex $grouped $index]} continue
                    lassign [lindex $loads $index] x y
                    if {abs($x - $x0) > $reach || abs($y - $y0) > $reach} continue
                    lappend near [list [expr {abs($x - $x0) + abs($y - $y0)}] $index]
                }
            }
        }

        set group [list $seed]
        lassign [list $x0 $x0 $y0 $y0] x_min x_max y_min y_max
        foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $near]] {
            if {[llength $group] >= $max_tie_loads} break
            set index [lindex $candidate 1]
            lassign [lindex $loads $index] x y
            if {max($x_max, $x) - min($x_min, $x) > $reach || max($y_max, $y) - min($y_min, $y) > $reach} continue
            lassign [list [expr {min($x_min, $x)}] [expr {max($x_max, $x)}] [expr {min($y_min, $y)}] \
                [expr {max($y_max, $y)}]] x_min x_max y_min y_max
            lappend group $index
        }
        foreach index $group { lset grouped $index 1 }
        if {[llength $group] > 1} { lappend tie_groups [lmap index $group { lindex $loads $index }] }
    }
}

set tie_cells_removed 0
foreach group $tie_groups {
    set mx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group])}]
    set my [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])}]
    set keep [lindex [lsort -real -index 0 [lmap load $group {
        list [expr {abs([lindex $load 0] - $mx) + abs([lindex $load 1] - $my)}] $load }]] 0 1]
    set keep_net [lindex $keep 4]
    foreach load $group {
        if {$load eq $keep} continue
        lassign $load x y iterm cell net
        $iterm disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $iterm connect $keep_net
        incr tie_cells_removed
    }
    dict set shared [$keep_net getName] $keep_net
}
puts "cell ties: $tie_cells_removed tie cells taken out, [llength $tie_groups] shared nets"
dict for {name net} $shared { $net setDoNotTouch 1 }
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_before_sizing.txt
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
flow_hook placement
save_stage 3_2_place
write_verilog $results/3_2_place.v
