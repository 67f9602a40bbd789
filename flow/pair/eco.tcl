source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../eco_procs.tcl
read_views
foreach lib $::env(PAIR_LIBS_SLOW) { read_liberty $lib }
foreach lib $::env(PAIR_LIBS_FAST) { read_liberty $lib }
read_db $results/4_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
file delete -force $reports/eco_drc.rpt

# SIGN-OFF TIMING
# Sign-off holds scan_en and test_mode in its modes, so the flow's free test ports are off here.
unset -nocomplain ::env(PAIR_TEST_PORTS_FREE)
define_signoff_scenes [dict create slow $::env(PAIR_LIBS_SLOW) fast $::env(PAIR_LIBS_FAST)]
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) $::env(PAIR_MACRO_LEF)]
read_signoff_parasitics $results/4_route.def $lefs
read_signoff_constraints [dict create func $::env(PAIR_SDC_FUNC) shift $::env(PAIR_SDC_SHIFT)]
set before [worst_slacks]
set setup_ends [endpoints_under max [scenes_at slow] $eco_setup_margin]
set hold_ends [endpoints_under min [scenes_at fast] $eco_hold_margin]
puts [format "eco: %d endpoints under the setup margin of %.3f ns at slow, %d under the hold margin of %.3f ns at fast" \
    [llength $setup_ends] $eco_setup_margin [llength $hold_ends] $eco_hold_margin]

# NOTHING TO FIX
if {[llength $setup_ends] == 0 && [llength $hold_ends] == 0} {
    write_through 4_route 4_1_eco $before
    exit
}

# FILL OUT
# The route's fill cells leave no room for new cells, so they are taken out and placed again after the edits.
remove_fillers

# SNAPSHOT
# Cells, their places and the pins on every net, to find what the repair changed. The chain links between
# the instances must keep their two pins alone, and the clock feed its cells.
set masters {}
set status {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set locations [$inst getName] [$inst getLocation]
}
set pins_before [net_pins]
foreach net [$block getNets] {
    set ends [$net getITerms]
    if {[llength $ends] == 2 && [[[[lindex $ends 0] getInst] getMaster] isBlock]
        && [[[[lindex $ends 1] getInst] getMaster] isBlock]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
foreach inst [get_cells feed_*] { set_dont_touch $inst }

# REPAIR
# Only endpoints under a margin are repaired, setup first. The repair moves no cells of its own.
global_route -start_incremental
if {[llength $setup_ends] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
}
if {[llength $hold_ends] > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -setup_margin $eco_setup_margin \
        -skip_cell_moves -max_buffer_percent 100
}

# Hold repair can leave a few endpoints under the margin. Each gets a delay cell ahead of its pin, and the
# rounds stop once none is left.
set inserted 0
for {set round 0} {$round < $eco_insert_rounds} {incr round} {
    set left [endpoints_under min [scenes_at fast] $eco_hold_margin]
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
filler_placement $fill_cells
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
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
set markers [router_markers $reports/eco_drc.rpt]
save_stage 4_1_eco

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
read_signoff_parasitics $results/4_1_eco.def $lefs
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
# A pass that sign-off is to judge whole may keep a setup miss (PAIR_SETUP_MISS_KEPT=1). The miss is printed,
# and the pair's own timing check after the final stage still fails on it.
foreach scene [scenes_at slow] {
    if {[dict get $after $scene setup] < 0} {
        set message [format "eco: setup at %s is %.3f ns after the ECO" $scene [dict get $after $scene setup]]
        if {[info exists ::env(PAIR_SETUP_MISS_KEPT)] && $::env(PAIR_SETUP_MISS_KEPT)} {
            puts "$message, kept for sign-off"
        } else {
            error $message
        }
    }
}
if {$markers > 0} { error "eco: $markers router markers, see eco_drc.rpt" }
