source flow/load.tcl
source $flow_dir/eco_procs.tcl
source eco/eco1/procs.tcl
source eco/eco2/settings.tcl
source eco/eco2/procs.tcl
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
foreach lib $::env(LIB_FAST) { read_liberty $lib }
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)]
file delete -force $reports/eco2_drc.rpt $reports/eco2_repair_drc.rpt
set ::eco_net_count 0

# START
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    dict set start_masters [$inst getName] $master
    dict set start_places [$inst getName] [$inst getLocation]
}
set pins_before [net_pins]

# FILL OUT
# Filler cells and metal fill come out, to free the sites and tracks, and go back in at the end.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
set fill_shapes 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_shapes
}
puts "eco: $fillers filler cells and $fill_shapes metal fill shapes removed"
global_route -start_incremental

# POOL PLACED
# Nodes and free sites are found outside the layout tool, from the rows and cells written here. Every
# released cell stays where it is.
file mkdir $results/eco2
set pool [pool_cells]
write_geometry $block $results/eco2/geometry.txt $pool
puts [exec python3 eco/eco2/pool.py $results/eco2/geometry.txt $results/eco2/placement.txt \
    --clusters $pool_clusters --dense $pool_dense_clusters]
set nodes {}
set channel [open $results/eco2/placement.txt]
while {[gets $channel line] >= 0} {
    set fields [lassign $line kind]
    if {$kind eq "node"} {
        lassign $fields cluster x y
        dict set nodes $cluster [list $x $y]
        continue
    }
    lassign $fields name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $channel
set spares [lmap cell $pool { lindex $cell 1 }]
global_connect
legalize_only $block $spares
set spare_masters {}
set spare_places {}
foreach name $spares {
    set inst [$block findInst $name]
    dict set spare_masters $name [[$inst getMaster] getName]
    dict set spare_places $name [$inst getLocation]
}
puts "eco: [llength $spares] spare cells placed in $pool_clusters clusters"

# TIES
# Gate inputs are held high and flop inputs low, each through its own cluster's tie cells.
for {set cluster 0} {$cluster < $pool_clusters} {incr cluster} {
    set prefix [format spare_%02d $cluster]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    [[$block findInst ${prefix}_tielo0] findITerm L_LO] connect $low
    [[$block findInst ${prefix}_tiehi0] findITerm L_HI] connect $high
    foreach {function master} $pool_gates {
        foreach iterm [[$block findInst ${prefix}_${function}0] getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $high }
        }
    }
    for {set index 0} {$index < $pool_flops} {incr index} {
        set flop [$block findInst ${prefix}_flop$index]
        foreach pin $pool_flop_low_pins { [$flop findITerm $pin] connect $low }
    }
}

# CLOCKS
# Each spare flop is a sink of the nearest clk_core leaf with room, so that it is clocked, not tied off.
set leaves [clock_leaves $block $pool_clock_port]
set loads {}
foreach name [dict keys $leaves] { dict set loads $name [input_loads [$block findNet $name]] }
set clock_joins {}
foreach name $spares {
    set flop [$block findInst $name]
    if {[$flop findITerm CLK] eq "NULL"} continue
    lassign [nearest_leaf $leaves $loads $flop] leaf distance
    [$flop findITerm CLK] connect [$block findNet $leaf]
    dict incr loads $leaf
    lappend clock_joins [list $name $leaf $distance]
}
puts "eco: [llength $clock_joins] spare flops joined to [llength [lsort -unique [lmap join $clock_joins { lindex $join 1 }]]]\
    clock leaves of [dict size $leaves]"
global_connect

# ROUTE
# The tie nets are new, and each clock leaf that gained a sink loses its wires and is routed again.
proc touched_nets {block pins_before names} {
    set touched [cell_nets $block $names]
    dict for {net pins} [net_pins] {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} { lappend touched $net }
    }
    lsort -unique $touched
}
set touched [touched_nets $block $pins_before $spares]
unroute $block $touched
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $reports/eco2_drc.rpt -verbose 1 {*}[tool_options detailed_route]
save_stage 6_1_eco2_routed

# TIMING
# Timed as sign-off times it. Endpoints under the margins are repaired by new buffers and delay cells only:
# every released cell and every spare is kept as it is and where it is.
define_signoff_scenes [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
read_signoff_constraints [dict create func constraints/$::env(TOP).func.sdc shift constraints/$::env(TOP).shift.sdc]
read_signoff_parasitics $results/6_1_eco2_routed.def $lefs
set routed [worst_slacks]
set setup_ends [endpoints_under max [scenes_at slow] $eco2_setup_margin]
set hold_ends [endpoints_under min [scenes_at fast] $eco_hold_margin]
puts [format "eco: %d endpoints under the setup margin at slow, %d under the hold margin at fast: %s" \
    [llength $setup_ends] [llength $hold_ends] [concat $setup_ends $hold_ends]]
set kept [concat [dict keys $start_masters] $spares]
set repaired {}
set retouched {}
if {[llength $setup_ends] > 0 || [llength $hold_ends] > 0} {
    set pins_routed [net_pins]
    set masters_routed [cell_masters $block]
    set scope {}
    foreach pin [concat $setup_ends $hold_ends] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {[llength $net] > 0} { lappend scope [get_full_name $net] }
    }
    confine_repair $block $kept $scope 1
    global_route -start_incremental
    if {[llength $setup_ends] > 0} {
        repair_timing -setup -setup_margin $eco2_setup_margin -skip_cell_moves
    }
    if {[llength $hold_ends] > 0} {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -setup_margin $eco2_setup_margin \
            -skip_cell_moves -max_buffer_percent 100
    }
    confine_repair $block $kept $scope 0
    set repaired [changed_cells $block $masters_routed]
    legalize_only $block $repaired
    set retouched [touched_nets $block $pins_routed $repaired]
    unroute $block $retouched
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $reports/eco2_repair_drc.rpt -verbose 1 {*}[tool_options detailed_route]
}
puts "eco: [llength $repaired] cells added or resized by the timing repair"

# FILL BACK
filler_placement $fill_cells
global_connect
source $flow_dir/fill.tcl

# CHECKS
# Neither a released cell nor a spare may move, change its master or go.
set failures {}
foreach report [list $reports/eco2_drc.rpt {*}[glob -nocomplain $reports/eco2_repair_drc.rpt]] {
    if {![file exists $report]} {
        lappend failures "no router report $report"
    } elseif {[set markers [router_markers $report]] > 0} {
        lappend failures "$markers routing violations, see [file tail $report]"
    }
}
set changes {}
foreach {kind masters places} [list released $start_masters $start_places spare $spare_masters $spare_places] {
    set moved [moved_cells $block $places]
    set removed [lmap name [dict keys $masters] { if {[$block findInst $name] ne "NULL"} continue; set name }]
    set resized [lmap name [dict keys $masters] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq [dict get $masters $name]} continue
        set name
    }]
    foreach {change names} [list moved $moved removed $removed resized $resized] {
        dict incr changes $change [llength $names]
        if {[llength $names] > 0} { lappend failures "[llength $names] $kind cells $change: [lrange $names 0 9]" }
    }
}
with_output_to_variable text { check_placement -verbose -report_file_name $reports/eco2_placement.rpt }
if {[regexp -nocase {violation|error} $text]} { lappend failures "placement: see eco2_placement.rpt" }
set antennas [check_antennas -report_file $reports/eco2_antennas.txt]
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
save_stage 6_final
write_verilog $results/6_final.v

# TIMING AFTER
read_signoff_parasitics $results/6_final.def $lefs
set after [worst_slacks]

# REPORT
set final_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_cells} { dict set final_masters [$inst getName] $master }
}
set added [lmap name [dict keys $final_masters] { if {[dict exists $start_masters $name]} continue; set name }]
set repair_cells [lmap name $added { if {$name in $spares} continue; set name }]
set channel [open $reports/eco2.txt w]
puts $channel "spare cells added: [llength $spares] in $pool_clusters clusters"
puts $channel "repair cells added: [llength $repair_cells]"
puts $channel "cells added: [llength $added]"
foreach change {removed resized moved} { puts $channel "cells $change: [dict get $changes $change]" }
puts $channel "nets routed: [llength [lsort -unique [concat $touched $retouched]]]\
    ([llength [lsearch -all -inline $touched spare_*]] tie nets, [llength [lsort -unique [lmap join $clock_joins { lindex $join 1 }]]] clock leaves,\
    [llength $retouched] by the repair)"
puts $channel "filler cells replaced: $fillers, metal fill shapes replaced: $fill_shapes"
puts $channel [format "margins: setup %.3f ns at slow, hold %.3f ns at fast" $eco2_setup_margin $eco_hold_margin]
puts $channel "endpoints under the margins after routing the pool: [llength $setup_ends] setup, [llength $hold_ends] hold"
write_slack_table $channel $routed $after
puts $channel "\nspare cells by master"
set counts {}
foreach name $spares { dict incr counts [dict get $spare_masters $name] }
dict for {master count} $counts { puts $channel [format "%-20s %4d" $master $count] }
puts $channel "\ncluster node (um) and spare flop clock leaves (distance to the leaf's nearest sink, um)"
dict for {cluster node} $nodes {
    set prefix [format spare_%02d $cluster]
    set joins [lsearch -all -inline -index 0 -glob $clock_joins ${prefix}_*]
    puts $channel [format "%s %7.1f %6.1f %s" $prefix [expr {[lindex $node 0] / 1000.0}] [expr {[lindex $node 1] / 1000.0}] \
        [join [lmap join $joins { format "%s %s %.1f" {*}$join }] ", "]]
}
puts $channel "\ncell master change"
foreach name [lsort $added] {
    set kind [expr {$name in $spares ? "spare" : "repair"}]
    puts $channel "$name [dict get $final_masters $name] added, $kind"
}
puts $channel "\nnets routed"
foreach name [lsort -unique [concat $touched $retouched]] { puts $channel $name }
close $channel
puts [exec head -24 $reports/eco2.txt]

foreach scene [scenes_at fast] {
    if {[dict get $after $scene hold] < $eco_hold_margin} {
        lappend failures [format "hold at %s is %.3f ns, under the margin" $scene [dict get $after $scene hold]]
    }
}
foreach scene [scenes_at slow] {
    if {[dict get $after $scene setup] < $eco2_fill_setup_effect} {
        lappend failures [format "setup at %s is %.3f ns, under the fill's measured effect" $scene \
            [dict get $after $scene setup]]
    }
}
if {[llength $failures] > 0} {
    foreach failure $failures { puts "ECO CHECK FAILED: $failure" }
    error "eco: [llength $failures] checks failed"
}
