source flow/load.tcl
source $flow_dir/eco_procs.tcl
source eco/eco1/settings.tcl
source eco/eco1/procs.tcl
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
foreach lib $::env(LIB_FAST) { read_liberty $lib }
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)]
file delete -force $reports/eco1_drc.rpt $reports/eco1_repair_drc.rpt
set ::eco_net_count 0

# START
# Cells, places and the pins on every net of the released layout, to report what the ECO changed.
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

# CONES IN
# Each cone cell is made under a new name, its nets under new names, and its sources are the released
# layout's nets of the same registers, clock gates and ports.
set cones [read_cones $::env(ECO_CONES)]
set net_map {}
foreach source [dict get $cones sources] {
    dict set net_map [lindex $source 0] [source_net $block $source]
}
set added {}
foreach cell [dict get $cones cells] {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_cell_[llength $added]]
    lappend added [$inst getName]
    foreach {pin net} $pins {
        if {![dict exists $net_map $net]} {
            dict set net_map $net [odb::dbNet_create $block eco1_net_[incr ::eco_net_count]]
        }
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
}
global_connect

# Each changed endpoint leaves its released net for the copied cone's.
set old_nets {}
foreach endpoint [dict get $cones endpoints] {
    lassign $endpoint name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: endpoint cell $name is not in the layout" }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName] [string map {\\ {}} $name]
        $iterm disconnect
    }
    $iterm connect [dict get $net_map $net]
}
puts "eco: [llength $added] cone cells added, [llength [dict get $cones endpoints]] endpoints moved to them"

# DEAD CELLS OUT
# Each removed cell is reported with the endpoint whose released cone it belonged to.
set removed {}
foreach {net endpoint} $old_nets {
    foreach cell [sweep_dead $block [list $net]] { lappend removed [list {*}$cell $endpoint] }
}
puts "eco: [llength $removed] cells left without a load removed"

# NEW CELLS PLACED
# The new cells are placed where their wires are shortest, between their sources and endpoints, and
# legalized into free sites nearby with every released cell locked.
puts [format "eco: placement settled to %.2f um" [seed_places $block $added]]
legalize_only $block $added
check_placement -verbose

# REPAIR ON ESTIMATED WIRES
# Slew, capacitance and setup of the new cells' nets, timed as sign-off times them but with wires estimated
# from the placement. The repair may buffer and resize only there.
define_signoff_scenes [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
read_signoff_constraints [dict create func constraints/$::env(TOP).func.sdc shift constraints/$::env(TOP).shift.sdc]
estimate_parasitics -placement
set placed [worst_slacks]
set masters_placed [cell_masters $block]
set scope [cell_nets $block $added]
confine_repair $block [dict keys $start_masters] $scope 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
confine_repair $block [dict keys $start_masters] $scope 0
set early [changed_cells $block $masters_placed]
legalize_only $block $early
set cone_cells [llength $added]
set added [concat $added [lmap name $early { if {$name in $added} continue; set name }]]
puts "eco: [llength $early] cells added or resized on estimated wires"
write_slack_table stdout $placed [worst_slacks]

# ROUTE
# Nets whose pins changed and the nets of new cells lose their wires and are routed again.
proc touched_nets {block pins_before names} {
    set touched [cell_nets $block $names]
    dict for {net pins} [net_pins] {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} { lappend touched $net }
    }
    lsort -unique $touched
}
set touched [touched_nets $block $pins_before $added]
unroute $block $touched
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $reports/eco1_drc.rpt -verbose 1 {*}[tool_options detailed_route]
save_stage 6_1_eco1_routed

# TIMING
# Timed as sign-off times it. Endpoints under the ECO stage's margins are repaired by new buffers and by
# resizing new cells only: every released cell is kept as it is and where it is.
read_signoff_parasitics $results/6_1_eco1_routed.def $lefs
set routed [worst_slacks]
set setup_ends [endpoints_under max [scenes_at slow] $eco_setup_margin]
set hold_ends [endpoints_under min [scenes_at fast] $eco_hold_margin]
puts [format "eco: %d endpoints under the setup margin at slow, %d under the hold margin at fast: %s" \
    [llength $setup_ends] [llength $hold_ends] [concat $setup_ends $hold_ends]]
set repaired {}
if {[llength $setup_ends] > 0 || [llength $hold_ends] > 0} {
    set pins_routed [net_pins]
    set masters_routed [cell_masters $block]
    # Besides the new cells' nets, the repair may buffer the nets of the endpoints under a margin.
    set scope [cell_nets $block $added]
    foreach pin [concat $setup_ends $hold_ends] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {[llength $net] > 0} { lappend scope [get_full_name $net] }
    }
    confine_repair $block [dict keys $start_masters] $scope 1
    global_route -start_incremental
    if {[llength $setup_ends] > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    }
    if {[llength $hold_ends] > 0} {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -setup_margin $eco_setup_margin \
            -skip_cell_moves -max_buffer_percent 100
    }
    confine_repair $block [dict keys $start_masters] $scope 0
    set repaired [changed_cells $block $masters_routed]
    legalize_only $block $repaired
    set retouched [touched_nets $block $pins_routed $repaired]
    unroute $block $retouched
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $reports/eco1_repair_drc.rpt -verbose 1 {*}[tool_options detailed_route]
    set touched [lsort -unique [concat $touched $retouched]]
}
puts "eco: [llength $repaired] cells added or resized by the timing repair"

# FILL BACK
filler_placement $fill_cells
global_connect
source $flow_dir/fill.tcl

# CHECKS
set failures {}
foreach report [list $reports/eco1_drc.rpt {*}[glob -nocomplain $reports/eco1_repair_drc.rpt]] {
    if {![file exists $report]} {
        lappend failures "no router report $report"
    } elseif {[set markers [router_markers $report]] > 0} {
        lappend failures "$markers routing violations, see [file tail $report]"
    }
}
if {[llength [set moved [moved_cells $block $start_places]]] > 0} {
    lappend failures "[llength $moved] released cells moved: [lrange $moved 0 9]"
}
with_output_to_variable text { check_placement -verbose -report_file_name $reports/eco1_placement.rpt }
if {[regexp -nocase {violation|error} $text]} { lappend failures "placement: see eco1_placement.rpt" }
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]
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
set channel [open $reports/eco1.txt w]
puts $channel "cone cells copied: $cone_cells"
puts $channel "cells added: [llength [lmap name [dict keys $final_masters] {
    if {[dict exists $start_masters $name]} continue; set name }]]"
puts $channel "cells removed: [llength $removed]"
puts $channel "cells resized: [llength [lmap name [dict keys $final_masters] {
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] eq [dict get $final_masters $name]} continue
    set name }]]"
puts $channel "cells moved: [llength [lmap name [dict keys $start_masters] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] eq [dict get $start_places $name]} continue; set name }]]"
puts $channel "nets unrouted and routed again: [llength $touched]"
puts $channel "filler cells replaced: $fillers, metal fill shapes replaced: $fill_shapes"
puts $channel [format "margins: setup %.3f ns at slow, hold %.3f ns at fast" $eco_setup_margin $eco_hold_margin]
puts $channel "endpoints under the margins after routing the cones: [llength $setup_ends] setup, [llength $hold_ends] hold"
write_slack_table $channel $routed $after
puts $channel "\ncell master change"
foreach name [lsort [dict keys $final_masters]] {
    if {![dict exists $start_masters $name]} {
        puts $channel "$name [dict get $final_masters $name] added"
    } elseif {[dict get $start_masters $name] ne [dict get $final_masters $name]} {
        puts $channel "$name [dict get $final_masters $name] resized from [dict get $start_masters $name]"
    }
}
foreach cell $removed { puts $channel "[lindex $cell 0] [lindex $cell 1] removed, from the cone of [lindex $cell 2]" }
puts $channel "\nnets unrouted and routed again"
foreach name $touched { puts $channel $name }
close $channel
puts [exec head -24 $reports/eco1.txt]

foreach scene [scenes_at fast] {
    if {[dict get $after $scene hold] < $eco_hold_margin} {
        lappend failures [format "hold at %s is %.3f ns, under the margin" $scene [dict get $after $scene hold]]
    }
}
foreach scene [scenes_at slow] {
    if {[dict get $after $scene setup] < 0} {
        lappend failures [format "setup at %s is %.3f ns" $scene [dict get $after $scene setup]]
    }
}
if {[llength $failures] > 0} {
    foreach failure $failures { puts "ECO CHECK FAILED: $failure" }
    error "eco: [llength $failures] checks failed"
}
