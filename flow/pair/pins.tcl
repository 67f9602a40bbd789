# PINS
# Each port of one instance faces that instance's pin on the same edge, layer and track, so its wire runs
# straight across the margin. Ports shared by both instances sit on the east edge, each halfway between its
# two pins, so that both branches of a shared net are equally long. Shared ports whose midpoint falls among
# one instance's own ports move next to the others on the abutment line.
proc pin_shape {iterm} {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    list [[$shape getTechLayer] getName] [$iterm getBBox]
}

proc edge_of {box inst} {
    set outline [$inst getBBox]
    if {[$box yMax] == [$outline yMax]} { return north }
    if {[$box yMin] == [$outline yMin]} { return south }
    if {[$box xMin] == [$outline xMin]} { return west }
    if {[$box xMax] == [$outline xMax]} { return east }
    return none
}

proc put_pin {name layer edge along} {
    set half [expr {$::pin_length / 2.0}]
    switch $edge {
        north { set location [list $along [expr {$::die_height - $half}]]; set size [list $::pin_width $::pin_length] }
        south { set location [list $along $half]; set size [list $::pin_width $::pin_length] }
        west { set location [list $half $along]; set size [list $::pin_length $::pin_width] }
        east { set location [list [expr {$::die_width - $half}] $along]; set size [list $::pin_length $::pin_width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

set abutment_y [expr {$macro_y + $macro_height}]
set shared {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set iterms {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend iterms $iterm }
    }
    if {[llength $iterms] == 0} { error "pins: port $name reaches no instance" }
    set ys {}
    foreach iterm $iterms {
        lassign [pin_shape $iterm] layer box
        set edge [edge_of $box [$iterm getInst]]
        if {$edge eq "none"} { error "pins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies on no edge" }
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $iterms] == 1} {
        if {$edge in {north south}} {
            put_pin $name $layer $edge [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        } else {
            put_pin $name $layer $edge [lindex $ys 0]
        }
        continue
    }
    if {$edge ne "east"} { error "pins: shared port $name has pins on the $edge edge" }
    lappend shared [list $name [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0}]]
}

# shared ports, at their midpoints near the abutment line, the rest beside them
set taken {}
set moved {}
foreach entry [lsort -real -index 1 $shared] {
    lassign $entry name y
    if {abs($y - $abutment_y) < $macro_height / 8.0} {
        put_pin $name $shared_pin_layer east $y
        lappend taken $y
    } else {
        lappend moved $name
    }
}
set above [expr {[tcl::mathfunc::max {*}$taken] + $shared_pin_pitch}]
set below [expr {[tcl::mathfunc::min {*}$taken] - $shared_pin_pitch}]
foreach name $moved {
    if {$above - $abutment_y <= $abutment_y - $below} {
        put_pin $name $shared_pin_layer east $above
        set above [expr {$above + $shared_pin_pitch}]
    } else {
        put_pin $name $shared_pin_layer east $below
        set below [expr {$below - $shared_pin_pitch}]
    }
}
