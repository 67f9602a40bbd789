# Cells of the standard-cell rows that carry no logic
proc physical_only {master} {
    expr {$master in $::fill_cells || $master eq $::antenna_cell}
}

# Reads the cone file into a dict of cells, sources and endpoints.
proc read_cones {file} {
    set cones [dict create cells {} sources {} endpoints {}]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || $line eq ""} continue
        set rest [lassign $line kind name]
        dict lappend cones ${kind}s [list $name {*}$rest]
    }
    close $channel
    return $cones
}

# The layout's net for a source of the cones: a port's net, or the net on a cell pin, made if the pin is open.
proc source_net {block source} {
    lassign $source net kind name pin
    # A port is taken after the buffers that the flow put behind it, since every port must meet a buffer first.
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "eco: port $name is not in the layout" }
        set net [$bterm getNet]
        while {[llength [set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
                ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} break
            set net [[$inst findITerm X] getNet]
        }
        return $net
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: cell $name is not in the layout" }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block eco1_source_[incr ::eco_net_count]]
    }
    return [$iterm getNet]
}

# Loads of a net that carry logic, ports included
proc logic_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [physical_only [[[$iterm getInst] getMaster] getName]]} continue
        incr loads
    }
    return $loads
}

# Removes every cell whose outputs no longer reach a load, starting from the given nets, with the antenna
# diodes on its nets. Registers, clock gates and macros stay. Returns the removed cells as name and master.
proc sweep_dead {block nets} {
    set removed {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [logic_loads $net] > 0} continue
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::antenna_cell} {
                lappend removed [list [$inst getName] $::antenna_cell]
                odb::dbInst_destroy $inst
            }
        }
        foreach iterm $drivers {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[cone_boundary $master]} continue
            set live 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net
                    && [logic_loads [$output getNet]] > 0} { set live 1 }
            }
            if {$live} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [[$input getNet] getName] }
            }
            lappend removed [list [$inst getName] $master]
            odb::dbInst_destroy $inst
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# Places the new cells where the sum of squared wire lengths to their sources, endpoints and each other is
# least, by repeated averaging. On a released net only its driver counts, since its other loads belong to
# other logic. Returns the largest move of the last pass, in um.
proc seed_places {block names} {
    set new [dict create]
    foreach name $names { dict set new $name 1 }
    set anchors {}
    set members {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $members [$net getName]]} continue
            set points {}
            set cells {}
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[dict exists $new [$inst getName]]} {
                    lappend cells [$inst getName]
                } elseif {[string match eco1_net_* [$net getName]] || [$other isOutputSignal]} {
                    lappend points [$inst getLocation]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            dict set anchors [$net getName] $points
            dict set members [$net getName] $cells
        }
    }
    set cell_nets {}
    dict for {net cells} $members {
        foreach cell $cells { dict lappend cell_nets $cell $net }
    }

    # Start from the mean of every fixed point
    set xs {}
    set ys {}
    dict for {net points} $anchors {
        foreach point $points { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
    }
    set start [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set place {}
    foreach name $names { dict set place $name $start }

    for {set pass 0} {$pass < 200} {incr pass} {
        set largest 0
        foreach name $names {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0.0
            foreach net [dict get $cell_nets $name] {
                set points [dict get $anchors $net]
                foreach cell [dict get $members $net] {
                    if {$cell ne $name} { lappend points [dict get $place $cell] }
                }
                if {[llength $points] == 0} continue
                set share [expr {1.0 / [llength $points]}]
                foreach point $points {
                    set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
                    set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
                }
                set weight [expr {$weight + 1.0}]
            }
            if {$weight == 0} continue
            set x [expr {$sum_x / $weight}]
            set y [expr {$sum_y / $weight}]
            lassign [dict get $place $name] old_x old_y
            set largest [expr {max($largest, abs($x - $old_x) + abs($y - $old_y))}]
            dict set place $name [list $x $y]
        }
        if {$largest < 1000} break
    }
    dict for {name point} $place {
        set inst [$block findInst $name]
        $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
        $inst setPlacementStatus PLACED
    }
    return [expr {$largest / 1000.0}]
}

# Legalizes the cells named, with every other cell locked where it stands.
proc legalize_only {block names} {
    set status {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $names || ![$inst isPlaced]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name placement} $status { [$block findInst $name] setPlacementStatus $placement }
}

# Signal nets of the named cells' pins
proc cell_nets {block names} {
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend nets [$net getName]
        }
    }
    lsort -unique $nets
}

# Removes the wires of the named nets, so that the router routes them again from new guides
proc unroute {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Keeps the timing repair on the named nets: every other net and every released cell is left as it is.
proc confine_repair {block start_cells nets on} {
    set open [dict create]
    foreach net $nets { dict set open $net 1 }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $open [$net getName]]} continue
        $net setDoNotTouch $on
    }
    # The repair's own legalization moves neighbours of a resized cell unless they are locked.
    foreach name $start_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setDoNotTouch $on
        if {$on} {
            dict set ::confined_status $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus [dict get $::confined_status $name]
        }
    }
}

# Cells that are new or have another master than in the given snapshot
proc changed_cells {block masters} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    return $changed
}

proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# Released cells that no longer stand where they stood, as a list of names
proc moved_cells {block places} {
    set moved {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $place} { lappend moved $name }
    }
    return $moved
}
