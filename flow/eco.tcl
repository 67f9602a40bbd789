source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco_procs.tcl
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
foreach lib $::env(LIB_FAST) { read_liberty $lib }
read_db $results/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
file delete -force $reports/eco_drc.rpt

# SIGN-OFF TIMING
# Sign-off holds scan_en and test_mode in its modes, so the flow's free test ports are off here.
unset -nocomplain ::env(PTE_TEST_PORTS_FREE)
define_signoff_scenes [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)]
read_signoff_parasitics $results/5_2_route.def $lefs
read_signoff_constraints [dict create func constraints/$::env(TOP).func.sdc shift constraints/$::env(TOP).shift.sdc]
set before [worst_slacks]
set setup_ends [endpoints_under max [scenes_at slow] $eco_setup_margin]
set hold_ends [endpoints_under min [scenes_at fast] $eco_hold_margin]
puts [format "eco: %d endpoints under the setup margin of %.3f ns at slow, %d under the hold margin of %.3f ns at fast" \
    [llength $setup_ends] $eco_setup_margin [llength $hold_ends] $eco_hold_margin]

# NOTHING TO FIX
if {[llength $setup_ends] == 0 && [llength $hold_ends] == 0} {
    write_through 5_2_route 5_3_eco $before
    exit
}

# SNAPSHOT
# Cells, their places and the pins on every net, to find what the repair changed.
set masters {}
set status {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set locations [$inst getName] [$inst getLocation]
}
set pins_before [net_pins]

# REPAIR
# Only endpoints under a margin are repaired, setup first. The repair moves no cells of its own. Hold is
# repaired a little past its margin, since the reroute after it moves hold by a few ps either way.
set hold_repair_margin [expr {$eco_hold_margin + $eco_hold_reroute_allowance}]
global_route -start_incremental
if {[llength $setup_ends] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
}
if {[llength $hold_ends] > 0} {
    repair_timing -hold -hold_margin $hold_repair_margin -hold_missed_only -setup_margin $eco_setup_margin -skip_cell_moves \
        -max_buffer_percent 100
}

# Hold repair can leave a few endpoints under the margin. Each gets a delay cell ahead of its pin, and the
# rounds stop once none is left.
set inserted 0
for {set round 0} {$round < $eco_insert_rounds} {incr round} {
    set left [endpoints_under min [scenes_at fast] $hold_repair_margin]
    if {[llength $left] == 0} break
    foreach pin $left {
        if {[llength [get_pins -quiet $pin]] == 0} {
            puts "eco: $pin is a port, which takes no delay cell of its own"
            continue
        }
        insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
            -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted
        incr inserted
    }
}
puts "eco: $inserted delay cells inserted after the repair"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        dict set changed $name added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name "resized from [dict get $masters $name]"
    } else {
        $inst setPlacementStatus LOCKED
    }
}
set removed [lmap name [dict keys $masters] { if {[$block findInst $name] eq "NULL"} { set name } else continue }]
set places {}
foreach name [dict keys $changed] {
    dict set places $name [[$block findInst $name] getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
check_placement -verbose

# REROUTE
# Every net whose pins changed, or that reaches a new, resized or moved cell, loses its wires and is routed
# again from new guides.
set pins_after [net_pins]
set touched {}
dict for {net pins} $pins_after {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} { lappend touched $net }
}
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} { lappend touched [$net getName] }
    }
}
# The nets of any marker that the route stage left are routed again with them, and so are those of a marker
# that this route leaves, for up to two more rounds. A Metal2 spacing marker between two tie nets at adjacent
# BIST address pins of a turned capture macro outlasted the route stage's own rounds.
proc marker_nets {report} {
    set channel [open $report]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $channel]] { set name }]]
    close $channel
    return $names
}
foreach name [marker_nets $reports/route_drc.rpt] {
    if {$name ni $touched && [$block findNet $name] ne "NULL"} { lappend touched $name }
}
set reroute $touched
for {set round 0} {1} {incr round} {
    foreach name $reroute {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $reports/eco_drc.rpt -verbose 1 {*}[tool_options detailed_route]
    set markers [router_markers $reports/eco_drc.rpt]
    if {$markers == 0 || $round == 2} break
    set reroute [lmap name [marker_nets $reports/eco_drc.rpt] { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]
    puts "eco: $markers router markers, their nets routed again: [join $reroute { }]"
    foreach name $reroute { if {$name ni $touched} { lappend touched $name } }
    global_route -start_incremental
}
save_stage 5_3_eco

# COUNTS
# Measured on the saved database against the snapshot, not taken from the repair's own bookkeeping.
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        dict incr counts added
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} { dict incr counts resized }
    if {[dict get $locations $name] ne [$inst getLocation]} { dict incr counts moved }
}
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} { dict incr counts removed }
}

# TIMING AFTER
read_signoff_parasitics $results/5_3_eco.def $lefs
set after [worst_slacks]

# REPORT
set channel [open $reports/eco.txt w]
puts $channel [format "setup margin %.3f ns at slow, hold margin %.3f ns at fast" $eco_setup_margin $eco_hold_margin]
puts $channel [format "endpoints under the margins: %d setup, %d hold" [llength $setup_ends] [llength $hold_ends]]
foreach kind {added removed resized moved} {
    puts $channel "cells $kind: [dict get $counts $kind]"
}
puts $channel "nets rerouted: [llength $touched]"
puts $channel "router markers: $markers"
write_slack_table $channel $before $after
puts $channel "\ninstance cell action net"
dict for {name action} $changed {
    set inst [$block findInst $name]
    set outputs [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] getName } else continue
    }]
    set moved [expr {[$inst getLocation] ne [dict get $places $name] ? ", moved" : ""}]
    puts $channel "$name [[$inst getMaster] getName] $action$moved [join $outputs ,]"
}
foreach name $removed { puts $channel "$name [dict get $masters $name] removed -" }
puts $channel "\nnets rerouted"
foreach name [lsort $touched] { puts $channel $name }
close $channel
puts [exec head -16 $reports/eco.txt]

foreach scene [scenes_at fast] {
    if {[dict get $after $scene hold] < $eco_hold_margin} {
        error [format "eco: hold at %s is %.3f ns after the ECO, under the margin" $scene [dict get $after $scene hold]]
    }
}
foreach scene [scenes_at slow] {
    if {[dict get $after $scene setup] < 0} {
        error [format "eco: setup at %s is %.3f ns after the ECO" $scene [dict get $after $scene setup]]
    }
}
if {$markers > 0} { error "eco: $markers router markers, see eco_drc.rpt" }
