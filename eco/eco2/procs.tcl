# Writes what the pool's placement needs: rows, placed cells, soft blockages, logic cell centres, and the
# pool's cells in the order in which they are placed.
proc write_geometry {block file pool} {
    set channel [open $file w]
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $channel "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]"
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        puts $channel "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "CORE" && ![physical_only $master]
            && $master ni [list $::pool_tie_low $::pool_tie_high]} {
            puts $channel "logic [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]"
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        puts $channel "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach cell $pool {
        lassign $cell cluster name master
        puts $channel "pool $cluster $name $master [[[ord::get_db] findMaster $master] getWidth]"
    }
    close $channel
}

# The pool's cells as cluster, name and master: every cluster's flops first, since they need the longest
# free stretch, then the ties and gates.
proc pool_cells {} {
    set flops {}
    set others {}
    for {set cluster 0} {$cluster < $::pool_clusters} {incr cluster} {
        set prefix [format spare_%02d $cluster]
        for {set index 0} {$index < $::pool_flops} {incr index} {
            lappend flops [list $cluster ${prefix}_flop$index $::pool_flop]
        }
        lappend others [list $cluster ${prefix}_tielo0 $::pool_tie_low] [list $cluster ${prefix}_tiehi0 $::pool_tie_high]
        foreach {function master} $::pool_gates {
            lappend others [list $cluster ${prefix}_${function}0 $master]
        }
    }
    concat $flops $others
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A register's master has a clock pin and a Q output.
proc register_master {master} {
    if {[$master findMTerm Q] eq "NULL"} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Clock leaf nets of the tree from a port: the nets reached from the port through buffers, inverters and
# clock gates, whose loads are all register clock pins and whose driver is a tree buffer or inverter. A clock
# gate's own output is left out, since the gate drives its registers with a weak stage. Returns a dict from
# each leaf net's name to the centres of its sinks.
proc clock_leaves {block port} {
    set leaves {}
    set nets [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry net buffered
        set sinks {}
        set registers 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
            set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
            if {$clock_pin && [register_master [$inst getMaster]]} {
                lappend sinks [cell_centre $inst]
                continue
            }
            set registers 0
            if {([llength $inputs] == 1 || $clock_pin) && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [list [[lindex $outputs 0] getNet] [expr {[llength $inputs] == 1}]]
            }
        }
        if {$registers && $buffered && [llength $sinks] > 0} {
            dict set leaves [$net getName] $sinks
        }
    }
    return $leaves
}

# Picks for a flop the nearest leaf net, by its nearest sink, that stays within the fanout limit with it.
proc nearest_leaf {leaves loads flop} {
    lassign [cell_centre $flop] x y
    set best ""
    set best_distance 0
    foreach name [lsort [dict keys $leaves]] {
        if {[dict get $loads $name] >= $::pool_leaf_fanout} continue
        foreach sink [dict get $leaves $name] {
            set distance [expr {hypot([lindex $sink 0] - $x, [lindex $sink 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no clock leaf with room for [$flop getName]" }
    list $best [expr {$best_distance / 1000.0}]
}

proc input_loads {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
