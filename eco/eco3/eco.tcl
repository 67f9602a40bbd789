source flow/load.tcl
source $flow_dir/eco_procs.tcl
source eco/eco1/procs.tcl
source eco/eco2/settings.tcl
source eco/eco2/procs.tcl
source eco/eco3/sources.tcl
source eco/eco3/settings.tcl
source eco/eco3/procs.tcl
source eco/eco3/layout.tcl
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
foreach lib $::env(LIB_FAST) { read_liberty $lib }
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)]
set start_def [file rootname $::env(ECO_START)].def
file delete -force $reports/eco3_drc.rpt $reports/eco3_pad_drc.rpt

# START
# Every cell, filler included, with its master and place, and the pins of every net.
set start_masters [cell_masters $block]
set start_places {}
foreach inst [$block getInsts] { dict set start_places [$inst getName] [$inst getLocation] }
set pins_before [net_pins]
set wires_before [all_wire_shapes $block]

# RELEASE 1.2 TIMING
# Every endpoint's slack at slow and fast, as the ECO stage times it, for the margins and the report.
define_signoff_scenes [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
read_signoff_constraints [dict create func constraints/$::env(TOP).func.sdc shift constraints/$::env(TOP).shift.sdc]
read_signoff_parasitics $start_def $lefs
set released [worst_slacks]
set released_ends [endpoint_slacks]

# SOURCES
# Each source must have been proved before the ECO starts.
set proved [read_proved $::env(ECO_PROVED)]
foreach {name net polarity expression} $eco3_sources {
    if {![dict exists $proved $name] || [dict get $proved $name] ne $net} {
        error "eco3: source $name ($net) is not among the proved sources"
    }
    source_net $block $name
}
set source_wires {}
foreach {name net polarity expression} $eco3_sources {
    dict set source_wires $net [dict get $wires_before $net]
}

# FLOP
# The spare flop nearest the register crossing's sources (their drivers and the read registers) among those whose clock leaf no clock gate feeds. Only
# if none is free does a flop on a gated leaf move to an ungated one: its clock pin would then reroute two leaves
# and shift the arrival of their other sinks, by 4 ps at a launch register of the DROP_COUNT cone in the first
# run.
set bound {}
set ungated [ungated_leaves $block $pool_clock_port]
set ungated_names [lmap net $ungated { $net getName }]
set anchors {}
foreach name {config_write status_low id_low outside_registers write_data_5_n read_data_5 read_data_16} {
    foreach iterm [[source_net $block $name] getITerms] {
        if {[$iterm isOutputSignal]} { lappend anchors [iterm_point $iterm] }
    }
}
foreach {instance pin key} $eco3_loads { lappend anchors [cell_centre [$block findInst $instance]] }
set centre [list [expr {[tcl::mathop::+ {*}[lmap p $anchors { lindex $p 0 }]] / [llength $anchors]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $anchors { lindex $p 1 }]] / [llength $anchors]}]]
set flop ""
foreach pass {ungated gated} {
    foreach name [free_spares $block flop] {
        set inst [$block findInst $name]
        set point [cell_centre $inst]
        set cost [distance $point $centre]
        set on_ungated [expr {[[[$inst findITerm CLK] getNet] getName] in $ungated_names}]
        if {$pass eq "ungated" && !$on_ungated} continue
        if {!$on_ungated} { set cost [expr {$cost + [lindex [nearest_with_room $ungated $point] 1]}] }
        if {$flop eq "" || $cost < $flop_cost} {
            set flop $name
            set flop_cost $cost
        }
    }
    if {$flop ne ""} break
}
dict set bound $flop flop
set flop_inst [$block findInst $flop]
set flop_point [cell_centre $flop_inst]
puts "eco3: sticky register on $flop at [format {%.1f %.1f} {*}[lmap v $flop_point { expr {$v / 1000.0} }]]"

# GATES
# Each gate of the difference takes the free spare of its function nearest its sources, its loads and the
# gates already bound on its nets.
set places [dict create $flop $flop_point]
set net_members [dict create eco3_clipped [list $flop_point] eco3_next [list $flop_point]]
foreach {instance master pin} $eco3_loads {
    dict lappend net_members $pin [iterm_point [[$block findInst $instance] findITerm $master]]
}
set gate_spares {}
foreach {gate function pins} $eco3_gates {
    set best ""
    foreach name [free_spares $block $function] {
        set point [cell_centre [$block findInst $name]]
        set cost 0.0
        foreach {pin key} $pins {
            if {$key in {tie_hi tie_lo}} continue
            if {[string match eco3_* $key]} {
                if {[dict exists $net_members $key]} {
                    set cost [expr {$cost + [reach $point [dict get $net_members $key]]}]
                }
            } else {
                set cost [expr {$cost + [reach $point [net_points [source_net $block $key]]]}]
            }
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "eco3: no free spare of function $function for $gate" }
    dict set bound $best $gate
    dict set gate_spares $gate $best
    set point [cell_centre [$block findInst $best]]
    foreach {pin key} $pins {
        if {[string match eco3_* $key]} { dict lappend net_members $key $point }
    }
    puts [format "eco3: %-10s on %-16s %6.1f um to its sources and bound gates" $gate $best $best_cost]
}

# SOURCE TAPS
# A source whose new loads lie further than the buffer length from its driver is tapped by the free buffer
# nearest that driver, so that the released gate drives a short branch alone.
set taps {}
foreach {gate function pins} $eco3_gates {
    foreach {pin key} $pins {
        if {$key in {tie_hi tie_lo read_data_5 read_data_16} || [string match eco3_* $key]} continue
        dict lappend source_loads $key [cell_centre [$block findInst [dict get $gate_spares $gate]]]
    }
}
dict for {key points} $source_loads {
    set drivers [lmap iterm [[source_net $block $key] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set from [iterm_point [lindex $drivers 0]]
    set length [tcl::mathfunc::max {*}[lmap point $points { distance $from $point }]]
    if {$length <= $eco3_buffer_length} continue
    set buffer [nearest_free $block buf $from]
    dict set bound $buffer "tap of $key"
    dict set taps $key $buffer
    puts [format "eco3: %s reaches %.1f um from its driver, tapped by %s" $key $length $buffer]
}

# FILL OUT
# Metal fill comes out for the router, and goes back afterwards wherever no new wire passes.
set fill_shapes [read_fills $start_def]
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
puts "eco3: [llength $fill_shapes] metal fill shapes taken out for the route"

# The layers above the top layer keep their wires as legal routes, but the global router gives them no room, so
# that no new route goes there.
foreach layer $eco3_held_layers { set_global_routing_layer_adjustment $layer 1.0 }
global_route -start_incremental

# CONNECTIONS
# Inputs leave their ties for the sources and new nets, and outputs drive new nets.
proc join_net {block key cluster} {
    switch -- $key {
        tie_hi { return [$block findNet spare_${cluster}_hi] }
        tie_lo { return [$block findNet spare_${cluster}_lo] }
    }
    if {[string match eco3_* $key]} {
        set net [$block findNet $key]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $key] }
        return $net
    }
    source_net $block $key
}
# A released net that only gains a load joins after the global route, so that the router keeps its wire and
# adds the branch. The read data nets lose their register and are routed again whole.
set late {}
proc join_late {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    lappend ::late [list $iterm $net]
}
set clusters {}
foreach {gate function pins} $eco3_gates {
    set spare [dict get $gate_spares $gate]
    regexp {^spare_(\d\d)_} $spare -> cluster
    lappend clusters $cluster
    foreach {pin key} $pins {
        set iterm [[$block findInst $spare] findITerm $pin]
        if {$key in {tie_hi tie_lo} || [string match eco3_* $key] || $key in {read_data_5 read_data_16}} {
            disconnect_and_connect $iterm [join_net $block $key $cluster]
        } elseif {[dict exists $taps $key]} {
            disconnect_and_connect $iterm [join_net $block eco3_tap_$key $cluster]
        } else {
            join_late $iterm [join_net $block $key $cluster]
        }
    }
}
dict for {key buffer} $taps {
    regexp {^spare_(\d\d)_} $buffer -> cluster
    lappend clusters $cluster
    join_late [[$block findInst $buffer] findITerm A] [source_net $block $key]
    disconnect_and_connect [[$block findInst $buffer] findITerm X] [join_net $block eco3_tap_$key $cluster]
}
regexp {^spare_(\d\d)_} $flop -> cluster
lappend clusters $cluster
foreach {pin key} $eco3_flop_pins {
    disconnect_and_connect [$flop_inst findITerm $pin] [join_net $block $key $cluster]
}
set read_nets {}
foreach {instance pin key} $eco3_loads {
    set iterm [[$block findInst $instance] findITerm $pin]
    lappend read_nets [[$iterm getNet] getName]
    disconnect_and_connect $iterm [join_net $block $key ""]
}

# LONG NETS
# A new net that runs further than the buffer length from its driver is driven through the free buffer nearest
# its driver.
set buffers {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match eco3_* $name] || [string match eco3_tap_* $name]} continue
    set driver [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set from [iterm_point [lindex $driver 0]]
    set length [tcl::mathfunc::max {*}[lmap iterm $loads { distance $from [iterm_point $iterm] }]]
    if {$length <= $eco3_buffer_length} continue
    set buffer [nearest_free $block buf $from]
    regexp {^spare_(\d\d)_} $buffer -> cluster
    set far [odb::dbNet_create $block ${name}_far]
    foreach iterm $loads { disconnect_and_connect $iterm $far }
    disconnect_and_connect [[$block findInst $buffer] findITerm A] $net
    disconnect_and_connect [[$block findInst $buffer] findITerm X] $far
    dict set bound $buffer "buffer of $name"
    lappend buffers [list $buffer $name [format %.1f $length]]
    lappend clusters $cluster
    puts [format "eco3: %s runs %.1f um, driven through %s" $name $length $buffer]
}

# FLOP JOINS
# Reset, scan enable and clock, each from the nearest net of its tree with room under the fanout limit.
set sample [$block findInst $eco3_reset_sample]
if {$sample eq "NULL"} { error "eco3: no register $eco3_reset_sample to find the core reset tree by" }
set reset_nets [lmap net [buffer_tree_nets [[$sample findITerm RESET_B] getNet]] {
    if {[llength [lsearch -all -inline [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] RESET_B]] == 0} continue
    set net
}]
lassign [nearest_with_room $reset_nets $flop_point] reset_net reset_distance
join_late [$flop_inst findITerm RESET_B] $reset_net
# Some nodes of the scan enable tree drive inverters, so only a net that already feeds a register's SCE is
# taken, which gives it the polarity that the flop needs.
set scan_nets [lmap net [$block getNets] {
    if {![string match scan_en_tree_* [$net getName]]} continue
    if {[lsearch [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] SCE] < 0} continue
    set net
}]
lassign [nearest_with_room $scan_nets $flop_point] scan_net scan_distance
join_late [$flop_inst findITerm SCE] $scan_net
set old_leaf [[$flop_inst findITerm CLK] getNet]
set moved_leaf ""
if {[$old_leaf getName] ni $ungated_names} {
    lassign [nearest_with_room $ungated $flop_point] clock_net clock_distance
    disconnect_and_connect [$flop_inst findITerm CLK] $clock_net
    set moved_leaf [$old_leaf getName]
} else {
    set clock_net $old_leaf
    set clock_distance [reach $flop_point [lmap iterm [clock_sinks $old_leaf] { iterm_point $iterm }]]
}
puts [format "eco3: reset from %s (%.1f um), scan enable from %s (%.1f um), clock from %s (%.1f um)%s" \
    [$reset_net getName] $reset_distance [$scan_net getName] $scan_distance [$clock_net getName] $clock_distance \
    [expr {$moved_leaf eq "" ? "" : ", moved from the gated leaf $moved_leaf"}]]

# CHAIN
# The flop goes ahead of the nearest scan flop of clk_core whose scan input net feeds it alone, with neither
# neighbour a synchronizer's first stage.
lassign [chain_hop $block $flop_inst] next_flop hop_net
set hop [$block findNet $hop_net]
disconnect_and_connect [[$block findInst $next_flop] findITerm SCD] [$block findNet eco3_clipped]
disconnect_and_connect [$flop_inst findITerm SCD] $hop
puts "eco3: chain: $hop_net into $flop, its Q into $next_flop"

# ROUTE
# Nets that only gained loads keep their wires, and the router adds the branches. Nets that lost a load are
# routed again whole: the used clusters' ties, the read data nets, the chain hop and a clock leaf left behind.
set clusters [lsort -unique $clusters]
set rerouted $read_nets
lappend rerouted $hop_net
foreach cluster $clusters { lappend rerouted spare_${cluster}_hi spare_${cluster}_lo }
if {$moved_leaf ne ""} { lappend rerouted $moved_leaf }
unroute $block $rerouted
global_route -end_incremental
foreach join $late { [lindex $join 0] connect [lindex $join 1] }
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $reports/eco3_drc.rpt -verbose 1 {*}[tool_options detailed_route]
save_stage 6_1_eco3_routed

# TIMING
# Both chain hops at fast in shift mode, and every endpoint against its margin. A chain hop under the hold
# margin gets a spare buffer, nearest first.
read_signoff_parasitics $results/6_1_eco3_routed.def $lefs
set padding {}
for {set round 0} {$round < $eco3_hold_padding_rounds} {incr round} {
    set short [lmap pin [endpoints_under min [scenes_at fast] $eco_hold_margin] {
        if {$pin ni [list $flop/SCD $next_flop/SCD]} continue
        set pin
    }]
    if {[llength $short] == 0} break
    global_route -start_incremental
    foreach pin $short {
        lassign [split $pin /] name pin_name
        set iterm [[$block findInst $name] findITerm $pin_name]
        set buffer [nearest_free $block buf [iterm_point $iterm]]
        set net [$iterm getNet]
        set padded [odb::dbNet_create $block eco3_pad_[llength $padding]]
        disconnect_and_connect $iterm $padded
        disconnect_and_connect [[$block findInst $buffer] findITerm A] $net
        disconnect_and_connect [[$block findInst $buffer] findITerm X] $padded
        dict set bound $buffer "hold padding of $pin"
        regexp {^spare_(\d\d)_} $buffer -> cluster
        lappend rerouted spare_${cluster}_hi [$net getName]
        unroute $block [list spare_${cluster}_hi [$net getName]]
        lappend padding [list $buffer $pin]
        puts "eco3: $pin padded with $buffer"
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $reports/eco3_pad_drc.rpt -verbose 1 {*}[tool_options detailed_route]
    save_stage 6_1_eco3_routed
    read_signoff_parasitics $results/6_1_eco3_routed.def $lefs
}
set routed [worst_slacks]
set routed_ends [endpoint_slacks]

# FILL BACK
# A fill shape stays unless a new wire passes within its clearance on its layer, and the fill is drawn again
# over the windows that were cleared.
set new_shapes [new_wire_shapes $block $wires_before]
lassign [restore_fills $block $fill_shapes $new_shapes] kept windows
set windows [merge_windows $windows]
puts "eco3: [llength $kept] of [llength $fill_shapes] fill shapes kept, [llength $windows] windows drawn again"
refill_windows $windows
global_connect
save_stage 6_2_eco3_filled
write_verilog $results/6_2_eco3_filled.v

# CHECKS
set failures {}
foreach report [list $reports/eco3_drc.rpt {*}[glob -nocomplain $reports/eco3_pad_drc.rpt]] {
    if {![file exists $report]} {
        lappend failures "no router report $report"
    } elseif {[set markers [router_markers $report]] > 0} {
        lappend failures "$markers routing violations, see [file tail $report]"
    }
}
set changes {}
set final_masters [cell_masters $block]
foreach name [dict keys $start_masters] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { dict lappend changes removed $name; continue }
    if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} { dict lappend changes resized $name }
    if {[$inst getLocation] ne [dict get $start_places $name]} { dict lappend changes moved $name }
}
foreach name [dict keys $final_masters] {
    if {![dict exists $start_masters $name]} { dict lappend changes added $name }
}
foreach change {added removed resized moved} {
    if {[dict exists $changes $change]} {
        lappend failures "[llength [dict get $changes $change]] cells $change: [lrange [dict get $changes $change] 0 9]"
    }
}
set antennas [check_antennas -report_file $reports/eco3_antennas.txt]
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
dict for {net shapes} $source_wires {
    if {$net in $rerouted} continue
    set now [wire_shapes [$block findNet $net]]
    set lost [llength [lmap shape $shapes { if {[shape_kept $shape $now]} continue; set shape }]]
    if {$lost > 0} { lappend failures "source net $net lost $lost of [llength $shapes] released wire shapes" }
}
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
foreach line [split $text \n] {
    if {[regexp {^\S+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+\(VIOLATED\)} $line]} { lappend failures "electrical: $line" }
}
set margin_misses [margin_misses $released_ends $routed_ends]
foreach miss $margin_misses { lappend failures "margin: $miss" }

# REPORT
set touched [touched_nets $block $pins_before]
set report [open $reports/eco3.txt w]
puts $report "spares used: [dict size $bound]"
puts $report "cells added: 0\ncells removed: 0\ncells resized: 0\ncells moved: 0"
puts $report "nets connected anew: [llength $touched], routed again whole: [llength [lsort -unique $rerouted]]"
puts $report "metal fill shapes kept: [llength $kept] of [llength $fill_shapes], windows drawn again: [llength $windows]"
puts $report [format "margins: setup %.3f ns at slow or release 1.2's slack less %.3f ns, hold %.3f ns at fast" \
    $eco3_setup_margin $eco3_setup_loss $eco_hold_margin]
write_slack_table $report $released $routed
puts $report "\nspares used"
dict for {spare role} $bound {
    puts $report [format "%-18s %-20s %s" $spare [[[$block findInst $spare] getMaster] getName] $role]
}
puts $report "\nflop joins"
puts $report [format "clock   %s, %.1f um%s" [$clock_net getName] $clock_distance \
    [expr {$moved_leaf eq "" ? "" : ", moved from the gated leaf $moved_leaf"}]]
puts $report [format "reset   %s, %.1f um" [$reset_net getName] $reset_distance]
puts $report [format "scan_en %s, %.1f um" [$scan_net getName] $scan_distance]
puts $report "chain   $hop_net -> $flop/SCD, $flop/Q -> $next_flop/SCD"
foreach pin [list $flop/SCD $next_flop/SCD] {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay min -scenes shift_fast]
    if {[llength $paths] == 0} { lappend failures "chain hop into $pin is not timed in shift mode at fast" ; continue }
    puts $report [format "hop     hold at fast in shift mode %.3f ns into %s" [get_property [lindex $paths 0] slack] $pin]
}
foreach pad $padding { puts $report "padding [join $pad { at }]" }
puts $report "\nsource nets: released wire kept (shapes kept of released)"
dict for {net shapes} $source_wires {
    set now [wire_shapes [$block findNet $net]]
    set kept_shapes [llength [lmap shape $shapes { if {[shape_kept $shape $now]} { set shape } else continue }]]
    puts $report [format "%-24s %s (%d of %d)%s" $net [expr {$kept_shapes == [llength $shapes] ? "kept" : "changed"}] \
        $kept_shapes [llength $shapes] [expr {$net in $rerouted ? ", lost its load and was routed again" : ""}]]
}
puts $report "\nendpoints fed by touched nets, worst slack in release 1.2 and now (ns)"
write_touched_endpoints $report $touched $released_ends $routed_ends
puts $report "\nnets connected anew"
foreach name $touched { puts $report $name }
close $report
puts [exec head -40 $reports/eco3.txt]

if {[llength $failures] > 0} {
    foreach failure $failures { puts "ECO CHECK FAILED: $failure" }
    error "eco3: [llength $failures] checks failed"
}
