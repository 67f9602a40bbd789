source [file join [file dirname [info script]] load.tcl]
read_views
load_stage 2_2_grid {slow fast}
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set channels [lmap name {u_ch0 u_ch1} { $block findInst $name }]

proc macro_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend found $iterm }
    }
    return $found
}

# Puts a cell at x, y (lower left, um), pulled inside the core.
proc put_cell {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    set x [expr {min(max([dbu $x], [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max([dbu $y], [$core yMin]), [$core yMax] - [$box getDY])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    put_cell $inst $x $y
    return $inst
}

# A point just outside the macro's edge at its pin, where a cell of the given width can stand.
proc beside_pin {iterm width} {
    set pin [$iterm getBBox]
    set outline [[$iterm getInst] getBBox]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set gap [expr {$::macro_halo + 0.5}]
    if {[$pin xMin] == [$outline xMin]} { return [list [expr {[microns [$outline xMin]] - $gap - $width}] $y] }
    if {[$pin xMax] == [$outline xMax]} { return [list [expr {[microns [$outline xMax]] + $gap}] $y] }
    if {[$pin yMax] == [$outline yMax]} { return [list $x [expr {[microns [$outline yMax]] + $gap}]] }
    return [list $x [expr {[microns [$outline yMin]] - $gap - 3.78}]]
}

proc width_of {master} { microns [[[ord::get_db] findMaster $master] getWidth] }

# PORT BUFFERS
# Every port but the clocks gets a buffer, put at its pin and held there while the rest is placed.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set held {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        put_cell $inst [microns $pin_x] [microns $pin_y]
        lappend held $inst
    }
}

# CLOCK FEED
# Each clock port drives one root buffer at the pin, whose net reaches both macros' clock pins. The port lies
# halfway between the two clock pins, so both branches are equally long. The chain's output arc and the pair's
# cho_ budget both count from the port, so the feed is kept to this one stage; a leaf buffer beside each clock
# pin cost 0.14 ns of the cho_ margin at the slow corner. Cells and nets take different names, which the
# netlist and parasitics readers need.
foreach clock {clk_core clk_reg} {
    set net [[$block findBTerm $clock] getNet]
    set sinks [macro_iterms $net]
    if {[llength $sinks] != 2} { error "clock feed: $clock reaches [llength $sinks] macro pins" }
    lassign [[$block findBTerm $clock] getFirstPinLocation] found pin_x pin_y
    set root [add_cell $feed_root_cell feed_${clock}_root [microns $pin_x] [microns $pin_y]]
    set trunk [odb::dbNet_create $block feed_${clock}_trunk]
    [$root findITerm A] connect $net
    [$root findITerm X] connect $trunk
    foreach sink $sinks {
        $sink disconnect
        $sink connect $trunk
    }
    lappend held $root
    $trunk setSigType CLOCK
}

# ANTENNA DIODES
# The abstract of graupel_pte carries no antenna areas, so a diode is put beside each of its inputs and
# beside each gate that it drives. Nets from one instance to the other have no wire of the pair.
set diodes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [macro_iterms $net]
    if {[llength $pins] == 0 || [llength $pins] == [llength [$net getITerms]]} continue
    set gates {}
    foreach iterm $pins {
        if {[$iterm isInputSignal]} { lappend gates [beside_pin $iterm [width_of $diode_cell]] }
    }
    if {[[lindex $pins 0] isOutputSignal]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend gates [list [microns [$box xMin]] [microns [$box yMin]]]
            }
        }
    }
    foreach place $gates {
        set diode [add_cell $diode_cell diode_[incr diodes] {*}$place]
        [$diode findITerm A] connect $net
    }
}
global_connect
puts "antenna diodes: $diodes"

# REPAIR AND LEGALIZATION
foreach inst $held { $inst setPlacementStatus FIRM }
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach inst $held { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [get_cells feed_*] { set_dont_touch $inst }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# Every input that reaches an instance needs about its insertion delay of hold padding, more cells than one
# round of hold repair may add, so the repair runs until it adds nothing.
for {set round 0} {$round < 4} {incr round} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100} message]} { puts $message }
    detailed_placement
}
detailed_placement
check_placement -verbose
save_stage 3_place
