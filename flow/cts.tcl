source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_latency.tcl
load_stage 3_2_place {slow fast}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# NETLIST EDITS
proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} { odb::dbNet_create [ord::get_db_block] $name }

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Puts a cell right after the driver of net, so that the cell drives every load the net had.
proc insert_after {net master name} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set box [$driver getBBox]
    set inst [add_cell $master "${name}_cell" [$box xMin] [$box yMin]]
    set out [add_net $name]
    move_loads [loads_of $net] $out
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $inst
}

# Puts a cell right ahead of one load pin.
proc insert_before {iterm master name} {
    lassign [$iterm getAvgXY] found x y
    set inst [add_cell $master "${name}_cell" $x $y]
    set feed [$iterm getNet]
    set net [add_net $name]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    return $inst
}

proc take_out {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    set loads [loads_of $out]
    odb::dbInst_destroy $inst
    move_loads $loads $in
    odb::dbNet_destroy $out
}

# CLOCK SLEW
# Pins of a clock network, found from its port through every cell that passes the clock on, and the names of
# those cells. With taps set, the walk stops below the register tap and its copies, which leaves the pins that
# the trunk's sizing and padding move: the port's wire, the trunk and its delay cells, the taps' own loads and
# the SRAM branch. The tree builder may put buffers on the trunk or copy the tap, so the walk is made afresh
# each time.
proc clock_walk {port {taps 0}} {
    set found [dict create]
    set cells [dict create]
    set tap_outputs [dict create]
    set drivers [list [get_ports $port]]
    while {[llength $drivers] > 0} {
        set drivers [lassign $drivers driver]
        set below_tap [dict exists $tap_outputs [get_full_name $driver]]
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
            set name [get_full_name $pin]
            if {[get_property $pin direction] ne "input" || [dict exists $found $name]} continue
            dict set found $name $pin
            if {$taps && $below_tap} continue
            set cell [get_full_name [get_cells -of_objects $pin]]
            foreach edge [get_timing_edges -from $pin] {
                if {[$edge role] ne "combinational"} continue
                lappend drivers [$edge to_pin]
                dict set cells $cell 1
                if {[string match *clk_core_tap_buffer $cell]} { dict set tap_outputs [get_full_name [$edge to_pin]] 1 }
            }
        }
    }
    list $found [dict keys $cells]
}

proc clock_pins {port {taps 0}} { lindex [clock_walk $port $taps] 0 }

# Cells of the trunk from the port to the taps, the tree builder's and the taps included, in the order the
# walk met them. The SRAM branch is left to its own padding.
proc trunk_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach name [lindex [clock_walk clk_core 1] 1] {
        if {[string match clk_core_sram* $name] || [string match *_clock_buffer* $name]} continue
        lappend cells [$block findInst $name]
    }
    return $cells
}

# Worst slew over the pins of a walk at the slow corner, as {slew name pin}
proc worst_slew {pins} {
    set worst {0.0 "" ""}
    dict for {name pin} $pins {
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} { set worst [list $slew $name $pin] }
    }
    return $worst
}

proc trunk_slew {} {
    lindex [worst_slew [clock_pins clk_core 1]] 0
}

# TRUNK
# clk_core enters at the middle of the east edge. A row of strong buffers is drawn from there to the core's
# centre, where the clock splits into the register tree and the SRAM branch. The tree builder, which builds
# from the port, takes the row into its own tree and gathers it near the centre behind a buffer of its own on
# the port's wire, so in the layout the row is a chain of stages that the sizing and padding below set.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set port_loads [loads_of $port_net]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set centre_x [$core xCenter]
set centre_y [$core yCenter]
set trunk_width [[$db findMaster $trunk_cell] getWidth]
set first_x [expr {[$core xMax] - 2 * $trunk_width}]
set stages [expr {max(2, int(ceil(($first_x - $centre_x) / ($trunk_spacing * $dbu))) + 1)}]
set step [expr {($first_x - $centre_x) / double($stages - 1)}]
set net $port_net
for {set i 0} {$i < $stages} {incr i} {
    set x [expr {$first_x - $i * $step}]
    set y [expr {$pin_y + ($centre_y - $pin_y) * $i / double($stages - 1)}]
    set buffer [add_cell $trunk_cell "clk_core_trunk_${i}_buffer" $x $y]
    [$buffer findITerm A] connect $net
    set net [add_net "clk_core_trunk_$i"]
    [$buffer findITerm X] connect $net
}
set split_net $net

# register tree root at the centre
set tap [add_cell $tap_cell clk_core_tap_buffer $centre_x $centre_y]
set tap_net [add_net clk_core_tap]
[$tap findITerm A] connect $split_net
[$tap findITerm X] connect $tap_net
set sram_pins {}
set register_pins {}
foreach iterm $port_loads {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm } else { lappend register_pins $iterm }
}
move_loads $register_pins $tap_net
foreach iterm $sram_pins { $iterm disconnect }
puts "clock tree: trunk of $stages buffers, [llength $register_pins] loads on the register tap,\
    [llength $sram_pins] SRAM clock pins held apart"

# TREES
# The tree builder balances every register and clock gate below the trunk, and clk_reg on its own. The SRAM
# clock pins stay off the tree while it is built, because it would balance them with the registers.
clock_tree_synthesis -root_buf $tap_cell -buf_list $tree_cells -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter {*}[tool_options clock_tree_synthesis]

# CHAIN OUTPUT BRANCH
# The registers that drive the chain's output pins take their clock from a branch of their own off the register
# tap, so that they are clocked ahead of the registers' mean by design. graupel_pair's cho_ budget counts from its
# clock port, and on the tap tree these registers came behind their clock gate and two levels of its tree, 0.28 ns
# after the registers' mean in one build. Each register is found from the output pins, and the clock gate above
# it, or the register itself where none is, is moved from the tap tree onto the branch and padded to the chain
# aim below.
proc register_clock_pin {cell} {
    foreach edge [get_timing_edges -of_objects $cell] {
        if {[string match "*Clk to Q*" [$edge role]]} { return [$edge from_pin] }
    }
    error "clock tree: no clock pin on [get_full_name $cell]"
}

# The group as a dictionary from each pin to be moved onto the branch to the register clock pins below it
proc chain_output_group {} {
    set group [dict create]
    foreach port [get_ports {cho_valid cho_last cho_data[*]}] {
        foreach register [get_fanin -to $port -startpoints_only -only_cells -flat] {
            set clock_pin [register_clock_pin $register]
            set member $clock_pin
            set pin $clock_pin
            while {1} {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
                if {$driver eq ""} break
                set from ""
                foreach edge [get_timing_edges -to $driver] {
                    if {[$edge role] eq "combinational"} { set from [$edge from_pin] }
                }
                if {$from eq ""} break
                if {[get_property [get_cells -of_objects $driver] ref_name] ni $::tree_cells} {
                    set member $from
                    break
                }
                set pin $from
            }
            set name [get_full_name $member]
            if {![dict exists $group $name] || [get_full_name $clock_pin] ni [dict get $group $name]} {
                dict lappend group $name [get_full_name $clock_pin]
            }
        }
    }
    if {[dict size $group] == 0} { error "clock tree: no register drives the chain's output pins" }
    return $group
}

set chain_group [chain_output_group]
set chain_sinks [concat {*}[dict values $chain_group]]
set chain_net [add_net clk_core_chain]
set chain_root [add_cell $chain_root_cell clk_core_chain_buffer $centre_x [expr {$centre_y - 2 * [[$tap getBBox] getDY]}]]
[$chain_root findITerm A] connect [[$tap findITerm X] getNet]
[$chain_root findITerm X] connect $chain_net
set chain_pads {}
dict for {name sinks} $chain_group {
    set iterm [$block findITerm $name]
    set left [$iterm getNet]
    $iterm disconnect
    if {$name in $sinks} {
        # an ungated register gets a driver of its own, ahead of which it is padded
        lassign [$iterm getAvgXY] found x y
        set label [regsub -all {[^A-Za-z0-9]+} $name _]
        set driver [add_cell $chain_driver_cell "clk_core_chain_${label}_buffer" $x $y]
        set net [add_net "clk_core_chain_$label"]
        $iterm connect $net
        [$driver findITerm A] connect $chain_net
        [$driver findITerm X] connect $net
        set pad_pin [$driver findITerm A]
    } else {
        # a clock gate's own tree drives its registers
        $iterm connect $chain_net
        set pad_pin $iterm
    }
    lappend chain_pads $pad_pin [string map {[ \\[ ] \\]} [lindex $sinks 0]]
    # a tree buffer left without loads goes, and so on up the tree
    while {[llength [loads_of $left]] == 0} {
        set above ""
        foreach other [$left getITerms] { if {[$other isOutputSignal]} { set above [$other getInst] } }
        if {$above eq "" || ![string match clkbuf_* [$above getName]]} break
        set up [[$above findITerm A] getNet]
        odb::dbInst_destroy $above
        odb::dbNet_destroy $left
        set left $up
    }
}
puts "clock tree: [llength $chain_sinks] chain output registers under [dict size $chain_group] pins moved onto the chain branch"

# SLEW BELOW THE TAPS
# A clock pin over the slew aim gets a larger driver. A clock gate has one size, so where one drives the pin a
# buffer beside the gate takes over its net; the first run with the aim left 0.231 ns behind a gate's weak
# output. Where the driver is already the largest buffer the wire is too long for it, and a buffer at the
# middle of the way to the pin takes over the loads nearer the pin than the driver.
proc repair_clock_slew {prefix} {
    set block [ord::get_db_block]
    set count 0
    foreach port {clk_core clk_reg} {
        while {1} {
            detailed_placement
            estimate_parasitics -placement
            lassign [worst_slew [clock_pins $port]] slew name pin
            if {$slew <= $::clock_slew_aim} break
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {$driver eq ""} break
            set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            set size [lsearch -exact $::trim_cells [[$inst getMaster] getName]]
            if {$size >= 0 && $size < [llength $::trim_cells] - 1} {
                set master [lindex $::trim_cells [expr {$size + 1}]]
                puts [format "clock tree: %s at %.3f ns, %s becomes %s" $name $slew [$inst getName] $master]
                $inst swapMaster [[ord::get_db] findMaster $master]
            } elseif {$size < 0} {
                puts [format "clock tree: %s at %.3f ns, a %s takes over the net of %s" $name $slew $::slew_buffer_cell \
                    [$inst getName]]
                insert_after $net $::slew_buffer_cell ${prefix}_$count
            } else {
                lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
                lassign [[$block findITerm $name] getAvgXY] found pin_x pin_y
                set far {}
                foreach iterm [loads_of $net] {
                    lassign [$iterm getAvgXY] found x y
                    if {hypot($x - $pin_x, $y - $pin_y) < hypot($x - $driver_x, $y - $driver_y)} { lappend far $iterm }
                }
                set repeater [add_cell $::slew_buffer_cell ${prefix}_${count}_cell \
                    [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]]
                set out [add_net ${prefix}_$count]
                $out setSigType CLOCK
                move_loads $far $out
                [$repeater findITerm A] connect $net
                [$repeater findITerm X] connect $out
                puts [format "clock tree: %s at %.3f ns, a %s midway from %s takes %d loads" $name $slew \
                    $::slew_buffer_cell [$inst getName] [llength $far]]
            }
            if {[incr count] > 40} { error "clock tree: slew at $name not mended by $count changes" }
        }
    }
}
repair_clock_slew clk_slew

# SRAM BRANCH
# A root beside the tap feeds one buffer for the macros west of the centre and one for those east of it, each
# at the middle of its macros' clock pins. Every SRAM clock pin has a driver of its own next to it.
set sram_root [add_cell $sram_root_cell clk_core_sram_buffer $centre_x [expr {$centre_y + 2 * [[$tap getBBox] getDY]}]]
set sram_net [add_net clk_core_sram]
[$sram_root findITerm A] connect $split_net
[$sram_root findITerm X] connect $sram_net
set sides {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$x < $centre_x ? "west" : "east"}] [list $iterm $x $y]
}
set sram_drivers {}
dict for {side members} $sides {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set group [add_cell $sram_group_cell clk_core_sram_${side}_buffer \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set group_net [add_net clk_core_sram_$side]
    [$group findITerm A] connect $sram_net
    [$group findITerm X] connect $group_net
    foreach member $members {
        lassign $member iterm x y
        set name "[string map {. _} [[$iterm getInst] getName]]_clock"
        set driver [add_cell $sram_driver_cell ${name}_buffer $x $y]
        set net [add_net $name]
        [$driver findITerm A] connect $group_net
        [$driver findITerm X] connect $net
        $iterm connect $net
        lappend sram_drivers $iterm $driver
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION
# The trunk is sized and padded ahead of the split until the registers' mean latency reaches its aim. Each
# SRAM driver then gets delay cells ahead of it, and is sized with them, until its pin reaches the SRAM aim.
# Every trial is timed in place on legalized cells. A trial is kept only while every pin of the trunk and the
# SRAM branch stays within the slew aim, because sizing for latency alone left a drive-4 buffer on a 917 um
# split net in release 2.0 (0.282 ns at the tap's input).
proc latency_of {kind {pin ""}} {
    detailed_placement
    estimate_parasitics -placement
    if {$pin ne ""} { return [clock_pin_latency [get_pins $pin] slow] }
    lindex [latency_summary [dict get [clock_latencies clk_core slow] $kind]] 1
}

# Pads a clock ahead of a place, either {after NET}, which delays every load of the net, or {before ITERM},
# which delays that pin alone. Each round tries every cell in place and keeps the one that lands nearest the
# aim, and padding ends once no cell gets nearer than the clock already is.
proc pad_clock {place kind aim prefix {pin ""}} {
    lassign $place side target
    raise_trunk
    set count 0
    while {[set miss [expr {abs($aim - [latency_of $kind $pin])}]] > $::pad_tolerance} {
        set best ""
        foreach master $::pad_cells {
            set cell [insert_$side $target $master "${prefix}_$count"]
            set error [expr {abs([latency_of $kind $pin] - $aim)}]
            set slew [trunk_slew]
            take_out $cell
            if {$error < $miss && $slew <= $::clock_slew_aim} {
                set best $master
                set miss $error
            }
        }
        if {$best eq ""} break
        set cell [insert_$side $target $best "${prefix}_$count"]
        set target [expr {$side eq "after" ? [[$cell findITerm X] getNet] : [$cell findITerm A]}]
        incr count
        if {$count > 12} { error "clock tree: $count delay cells for $kind $pin do not reach $aim ns" }
    }
    puts [format "clock tree: %d delay cells for %s, latency %.3f ns against %.2f ns" $count \
        [expr {$pin eq "" ? $kind : $pin}] [latency_of $kind $pin] $aim]
}

# Where a pin of the trunk or the SRAM branch is over the slew aim, its driver goes up one size at a time until
# the pin is under the aim or the driver is at the largest size. The tree builder's own buffers on the trunk
# are raised in the same way.
proc raise_trunk {} {
    set block [ord::get_db_block]
    while {1} {
        detailed_placement
        estimate_parasitics -placement
        lassign [worst_slew [clock_pins clk_core 1]] slew name pin
        if {$slew <= $::clock_slew_aim} return
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} return
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        set size [lsearch -exact $::trim_cells [[$inst getMaster] getName]]
        if {$size == [llength $::trim_cells] - 1} return
        set master [lindex $::trim_cells [expr {$size + 1}]]
        puts [format "clock tree: %s at %.3f ns, %s becomes %s" $name $slew [$inst getName] $master]
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

# Sizes the given buffers one after the other, keeping each size that brings the clock nearer the aim, for
# steps finer than a whole cell. The trunk is sized before padding and again after it, and each SRAM's own
# delay cells and driver after its padding. A delay cell may also become another delay cell, since a whole
# delay cell can overshoot the SRAM aim by 0.16 ns where the buffers alone cannot take it back.
proc trim_clock {insts kind aim {pin ""}} {
    raise_trunk
    set miss [expr {abs($aim - [latency_of $kind $pin])}]
    foreach inst $insts {
        if {$miss <= $::pad_tolerance} break
        set best [$inst getMaster]
        set candidates $::trim_cells
        if {[[$inst getMaster] getName] ni $::trim_cells} { set candidates [lsort -unique [concat $::pad_cells $::trim_cells]] }
        foreach name $candidates {
            $inst swapMaster [[ord::get_db] findMaster $name]
            set error [expr {abs([latency_of $kind $pin] - $aim)}]
            if {$error < $miss && [trunk_slew] <= $::clock_slew_aim} {
                set best [$inst getMaster]
                set miss $error
            }
        }
        $inst swapMaster $best
    }
    puts [format "clock tree: %s trimmed to %.3f ns against %.2f ns" [expr {$pin eq "" ? $kind : $pin}] \
        [latency_of $kind $pin] $aim]
}

if {[dict size [dict get [clock_latencies clk_core slow] registers]] == 0} { error "clock tree: clk_core reaches no register" }
trim_clock [trunk_cells] registers $register_latency_aim
pad_clock [list after $split_net] registers $register_latency_aim clk_core_trunk_pad
trim_clock [trunk_cells] registers $register_latency_aim
foreach {iterm driver} $sram_drivers {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    pad_clock [list before [$driver findITerm A]] macros $sram_latency_aim "[$driver getName]_pad" $pin
    set cells [lmap i [$block getInsts] { if {[string match "[$driver getName]_pad_*" [$i getName]]} { set i } else continue }]
    trim_clock [concat $cells $driver] macros $sram_latency_aim $pin
}
foreach {pad_pin sink} $chain_pads {
    set prefix "clk_core_chain_[regsub -all {[^A-Za-z0-9]+} [[$pad_pin getInst] getName] _]_pad"
    pad_clock [list before $pad_pin] registers $chain_latency_aim $prefix $sink
    set cells [lmap i [$block getInsts] { if {[string match "${prefix}_*" [$i getName]]} { set i } else continue }]
    set driver [$pad_pin getInst]
    if {[[$driver getMaster] getName] in $trim_cells} { lappend cells $driver }
    trim_clock $cells registers $chain_latency_aim $sink
}
detailed_placement
flow_hook clock_tree

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again before any repair. Hold is repaired at
# both corners with a margin, and the SRAM address and data inputs get delay cells where they need them.
read_constraints_after_tree {estimate_parasitics -placement}
apply_pin_budgets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
flow_hook clock_tree_repair
repair_clock_slew clk_slew_after_repair
read_constraints_as_written

# SLEW CHECK
# Every pin of both clock networks, by the placement estimate at the slow corner, against the aim. The routed
# layout has read lower than this estimate, and the constraints' limit is 0.30 ns.
if {[info exists ::env(CLOCK_STAGE_CASE)] && $::env(CLOCK_STAGE_CASE) ne ""} {
    source $::env(CLOCK_STAGE_CASE)
    estimate_parasitics -placement
}
set over {}
set channel [open $reports/clock_slew_estimate.txt w]
foreach port {clk_core clk_reg} {
    set pins [clock_pins $port]
    lassign [worst_slew $pins] worst worst_pin
    puts $channel [format "%s %5d pins  worst %.3f ns at %s, aim %.2f ns" $port [dict size $pins] $worst $worst_pin \
        $clock_slew_aim]
    if {[dict size $pins] == 0} { lappend over "$port reaches no pin" }
    dict for {name pin} $pins {
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_slew_aim} continue
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        set driver [expr {$driver eq "" ? $port : [get_full_name $driver]}]
        lappend over [format "%s %.3f ns, driven by %s" $name $slew $driver]
    }
}
puts $channel [format "trunk and SRAM branch %d pins  worst %.3f ns" [dict size [clock_pins clk_core 1]] [trunk_slew]]
foreach line $over { puts $channel "over the aim: $line" }
close $channel
if {[llength $over] > 0} {
    error "clock tree: [llength $over] clock pins over the slew aim of $clock_slew_aim ns, first [lindex $over 0]"
}

# REPORTS
set latencies [clock_latencies clk_core slow]
set channel [open $reports/clock_latency.txt w]
foreach kind {registers macros} {
    lassign [latency_summary [dict get $latencies $kind]] count mean low high
    puts $channel [format "clk_core %-9s %5d pins  mean %.3f  min %.3f  max %.3f ns" $kind $count $mean $low $high]
}
close $channel
report_clock_skew > $reports/clock_skew.txt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold_paths.txt
write_timing_summary $reports/cts_timing.txt
save_stage 4_1_cts
