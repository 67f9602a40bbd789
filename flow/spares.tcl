# SPARE POOL
# Clusters of spare gates and flops placed with the design. The clusters in the band between the ring pairs
# are put down fixed before global placement, so that the placer leaves them their rows. The rest follow the
# first global placement, at nodes spread over the logic cells, and the detailed placement legalizes them.
# Cells are named spare_NN_<function><n> and tie nets spare_NN_lo and spare_NN_hi, NN from south-west to
# north-east.

proc spare_master {name} { [ord::get_db] findMaster $name }

proc spare_width {master} { [spare_master $master] getWidth }

# Cells of one cluster as name suffix and master: flops first, then the tie cells and gates.
proc spare_cluster_cells {} {
    set cells {}
    for {set index 0} {$index < $::spare_flops} {incr index} { lappend cells flop$index $::spare_flop }
    lappend cells tielo0 $::spare_tie_low tiehi0 $::spare_tie_high
    foreach {function master} $::spare_gates { lappend cells ${function}0 $master }
    return $cells
}

# Row segments as x0 x1 y0 y1 orientation and site width, in database units.
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $rows
}

# Puts one cluster's cells into the rows nearest the node, in windows one flop wide, a flop to a row and the
# gates packed after them. The windows are legal sites, and the cells are new, so only a fixed cluster put
# down before any placement is legal as it stands.
proc pack_cluster {prefix x y status} {
    set block [ord::get_db_block]
    set span [spare_width $::spare_flop]
    set windows {}
    foreach row [spare_rows] {
        lassign $row x0 x1 y0 y1 orient site
        if {$x1 - $x0 < $span} continue
        set start [expr {min(max($x - $span / 2, $x0), $x1 - $span)}]
        set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
        if {$start + $span > $x1} { set start [expr {$x0 + (($x1 - $span - $x0) / $site) * $site}] }
        lappend windows [list [expr {hypot($start + $span / 2 - $x, ($y0 + $y1) / 2 - $y)}] $start $y0 $orient]
    }
    set windows [lsort -real -index 0 $windows]
    set window -1
    set used $span
    foreach {suffix master} [spare_cluster_cells] {
        set width [spare_width $master]
        if {$used + $width > $span} {
            incr window
            set used 0
        }
        lassign [lindex $windows $window] distance start row_y orient
        set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation [expr {$start + $used}] $row_y
        $inst setPlacementStatus $status
        incr used $width
    }
}

# Ties the cluster's inputs: gate inputs high, flop inputs low, and each flop's clock on clk_core, so that the
# clock tree takes the flops in as sinks of ungated leaves. Repairs keep off the tie nets, which would
# otherwise copy a tie cell beside every load and buffer the high net past the fanout limit.
proc tie_cluster {prefix} {
    set block [ord::get_db_block]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    [[$block findInst ${prefix}_tielo0] findITerm L_LO] connect $low
    [[$block findInst ${prefix}_tiehi0] findITerm L_HI] connect $high
    set clock [[$block findBTerm $::spare_clock_port] getNet]
    foreach {suffix master} [spare_cluster_cells] {
        set inst [$block findInst ${prefix}_$suffix]
        if {$master eq $::spare_flop} {
            foreach pin $::spare_flop_low_pins { [$inst findITerm $pin] connect $low }
            [$inst findITerm CLK] connect $clock
        } elseif {$master ni [list $::spare_tie_low $::spare_tie_high]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $high }
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# BAND BETWEEN THE RING PAIRS
# The band lies between the inner banks of the two ring pairs, less their halos. Its nodes are spread evenly
# along its middle, since nothing is placed yet to weigh them by.
proc reserve_band_spares {} {
    if {$::ring_arrangement ne "pairs"} {
        set ::spare_band_nodes {}
        puts "spares: no band between the ring pairs in the $::ring_arrangement arrangement"
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::spare_ring_master && [string match $::spare_ring_pattern [$inst getName]]} {
            lappend banks [list [[$inst getBBox] yMin] $inst]
        }
    }
    if {[llength $banks] != 4} { error "spares: expected 4 ring banks, found [llength $banks]" }
    set banks [lmap pair [lsort -integer -index 0 $banks] { lindex $pair 1 }]
    set halo [expr {round($::macro_pin_halo * $dbu)}]
    set south [[lindex $banks 1] getBBox]
    set north [[lindex $banks 2] getBBox]
    set x0 [expr {max([$south xMin], [$north xMin])}]
    set x1 [expr {min([$south xMax], [$north xMax])}]
    set y0 [expr {[$south yMax] + $halo}]
    set y1 [expr {[$north yMin] - $halo}]
    if {$y1 - $y0 < 4 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
        error [format "spares: the band between the ring pairs is %.2f um high" [expr {($y1 - $y0) / double($dbu)}]]
    }
    set ::spare_band_nodes {}
    for {set i 0} {$i < $::spare_band_clusters} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / (2 * $::spare_band_clusters)}]
        set y [expr {($y0 + $y1) / 2}]
        set prefix spare_band$i
        pack_cluster $prefix $x $y FIRM
        tie_cluster $prefix
        lappend ::spare_band_nodes [list $x $y]
    }
    global_connect
    puts [format "spares: %d clusters fixed in the band between the ring pairs, %.2f to %.2f um by %.2f to %.2f um" \
        $::spare_band_clusters [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$y1 / double($dbu)}]]
}

# NODES
# Logic cells are gathered in bins, each weighed by its cells and standing at their mean centre. The nodes
# start as farthest-point seeds after the band's nodes, then each free node moves to the centre of the
# smallest circle around the bins nearest to it, which lowers the worst distance from a logic cell to its
# node. The last nodes split the clusters that serve the most logic cells, where the rows fill first.
proc logic_bins {} {
    set block [ord::get_db_block]
    set bin [expr {$::spare_bin * [$block getDefUnits]}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        if {[$master getName] in [list $::spare_tie_low $::spare_tie_high]} continue
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
        if {![info exists sums($key)]} { set sums($key) {0 0 0} }
        lassign $sums($key) sx sy count
        set sums($key) [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
    }

    # Port buffers and the hold buffers of input paths come later, at the pins, so each signal pin counts too.
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set key pin,[$bterm getName]
        set sums($key) [list [$box xCenter] [$box yCenter] 1]
    }

    # Global placement leaves some cells in a macro's halo or over its edge, and the legalizer will move them
    # to the nearest rows, so a bin farther than its own width from every site is taken at the nearest site.
    set bins {}
    foreach key [array names sums] {
        lassign $sums($key) sx sy count
        set x [expr {$sx / double($count)}]
        set y [expr {$sy / double($count)}]
        lassign [nearest_site $x $y] site_x site_y distance
        if {$distance > $bin} {
            set x $site_x
            set y $site_y
        }
        lappend bins [list $x $y $count]
    }
    return $bins
}

proc nearest_node {x y nodes} {
    set best 0
    set best_distance Inf
    set index 0
    foreach node $nodes {
        set distance [expr {hypot([lindex $node 0] - $x, [lindex $node 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# SITES
# A node must be a place where a cluster fits, the middle of a row stretch at least one flop wide. The
# centre of a group's smallest circle can fall inside a macro or its halo, where the rows are cut, and the
# cluster then lands in the nearest rows, as far as 123 um from its node on the first layout. Sites are taken every bin along every row and
# kept in a grid for the search.
proc spare_sites {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set span [spare_width $::spare_flop]
    set step [expr {$::spare_bin * $dbu}]
    set ::spare_site_cell [expr {2 * $step}]
    array unset ::spare_sites
    set count 0
    foreach row [spare_rows] {
        lassign $row x0 x1 y0 y1
        if {$x1 - $x0 < $span} continue
        set y [expr {($y0 + $y1) / 2.0}]
        set last [expr {$x1 - $span / 2.0}]
        for {set x [expr {$x0 + $span / 2.0}]} {$x <= $last} {set x [expr {$x + $step}]} {
            lappend ::spare_sites([expr {int($x / $::spare_site_cell)}],[expr {int($y / $::spare_site_cell)}]) $x $y
            incr count
        }
    }
    if {$count == 0} { error "spares: no row stretch holds a flop" }
    return $count
}

# Sites within a distance of a point, found cell by cell in the grid
proc sites_within {x y reach} {
    set found {}
    set i0 [expr {int(($x - $reach) / $::spare_site_cell)}]
    set i1 [expr {int(($x + $reach) / $::spare_site_cell)}]
    set j0 [expr {int(($y - $reach) / $::spare_site_cell)}]
    set j1 [expr {int(($y + $reach) / $::spare_site_cell)}]
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            if {![info exists ::spare_sites($i,$j)]} continue
            foreach {sx sy} $::spare_sites($i,$j) {
                if {hypot($sx - $x, $sy - $y) <= $reach} { lappend found $sx $sy }
            }
        }
    }
    return $found
}

proc nearest_site {x y} {
    set nearest Inf
    set site {}
    for {set ring $::spare_site_cell} {$nearest == Inf} {set ring [expr {2 * $ring}]} {
        foreach {sx sy} [sites_within $x $y $ring] {
            set distance [expr {hypot($sx - $x, $sy - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set site [list $sx $sy]
            }
        }
    }
    list {*}$site $nearest
}

# Moves a node to the site that serves its group best: among the sites up to the snap reach beyond the
# nearest one, the site with the least distance to the group's farthest bin. Only bins near the rim of the
# group can be farthest from a site that close, so the rest are left out of the comparison.
proc site_for {x y group} {
    set reach [expr {$::spare_snap_reach * [[ord::get_db_block] getDefUnits]}]
    set shift [expr {[lindex [nearest_site $x $y] 2] + $reach}]
    set radius 0.0
    foreach bin $group { set radius [expr {max($radius, hypot([lindex $bin 0] - $x, [lindex $bin 1] - $y))}] }
    set rim {}
    foreach bin $group {
        if {hypot([lindex $bin 0] - $x, [lindex $bin 1] - $y) >= $radius - 2 * $shift} { lappend rim [lrange $bin 0 1] }
    }
    set best [list $x $y]
    set best_distance Inf
    foreach {sx sy} [sites_within $x $y $shift] {
        set far 0.0
        foreach point $rim {
            set far [expr {max($far, hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy))}]
            if {$far >= $best_distance} break
        }
        if {$far < $best_distance} {
            set best [list $sx $sy]
            set best_distance $far
        }
    }
    return $best
}

proc worst_reach {bins nodes} {
    set worst 0.0
    foreach bin $bins { set worst [expr {max($worst, [lindex [nearest_node [lindex $bin 0] [lindex $bin 1] $nodes] 1])}] }
    return $worst
}

# Each pass moves every free node to the centre of the smallest circle around its bins, then to the best site
# near it. A pass can lengthen the worst reach, so the best set of nodes is kept.
proc settle_nodes {bins nodes first passes} {
    set best_nodes $nodes
    set best_worst [worst_reach $bins $nodes]
    for {set pass 0} {$pass < $passes} {incr pass} {
        array unset members
        foreach bin $bins {
            lappend members([lindex [nearest_node [lindex $bin 0] [lindex $bin 1] $nodes] 0]) $bin
        }
        for {set index $first} {$index < [llength $nodes]} {incr index} {
            if {![info exists members($index)]} continue
            set group $members($index)
            lassign [lindex $nodes $index] cx cy
            for {set step 0} {$step < $::spare_circle_steps} {incr step} {
                set far_distance -1
                foreach bin $group {
                    set distance [expr {hypot([lindex $bin 0] - $cx, [lindex $bin 1] - $cy)}]
                    if {$distance > $far_distance} {
                        set far_distance $distance
                        set far $bin
                    }
                }
                set cx [expr {$cx + ([lindex $far 0] - $cx) / ($step + 2.0)}]
                set cy [expr {$cy + ([lindex $far 1] - $cy) / ($step + 2.0)}]
            }
            lset nodes $index [site_for $cx $cy $group]
        }
        set worst [worst_reach $bins $nodes]
        if {$worst < $best_worst} {
            set best_worst $worst
            set best_nodes $nodes
        }
    }
    list $best_worst $best_nodes
}

# The worst bin, and for each free node the worst reach of its bins if it were gone, from each bin's
# nearest and second nearest node.
proc node_costs {bins nodes first} {
    set far_bin {}
    set far_distance -1
    set cost [lrepeat [llength $nodes] 0.0]
    foreach bin $bins {
        lassign $bin x y
        set nearest Inf
        set second Inf
        set owner 0
        set index 0
        foreach node $nodes {
            set distance [expr {hypot([lindex $node 0] - $x, [lindex $node 1] - $y)}]
            if {$distance < $nearest} {
                set second $nearest
                set nearest $distance
                set owner $index
            } elseif {$distance < $second} {
                set second $distance
            }
            incr index
        }
        if {$nearest > $far_distance} {
            set far_distance $nearest
            set far_bin $bin
        }
        lset cost $owner [expr {max([lindex $cost $owner], $second)}]
    }
    set costs {}
    for {set index $first} {$index < [llength $nodes]} {incr index} { lappend costs [list $index [lindex $cost $index]] }
    list $far_bin $costs
}

proc spare_nodes {bins fixed count dense passes} {
    set nodes $fixed
    set reach {}
    foreach bin $bins { lappend reach [lindex [nearest_node [lindex $bin 0] [lindex $bin 1] $nodes] 1] }
    while {[llength $nodes] < $count - $dense} {
        set far 0
        set index 0
        foreach distance $reach {
            if {$distance > [lindex $reach $far]} { set far $index }
            incr index
        }
        lassign [lindex $bins $far] fx fy
        lappend nodes [list $fx $fy]
        set reach [lmap distance $reach bin $bins { expr {min($distance, hypot([lindex $bin 0] - $fx, [lindex $bin 1] - $fy))} }]
    }

    set first [llength $fixed]
    lassign [settle_nodes $bins $nodes $first $passes] worst nodes

    # A node whose bins lie near other nodes moves to the worst bin, and the nodes settle again. The move is
    # kept when the worst reach falls, and the search ends when no trial move lowers it.
    for {set round 0} {$round < $::spare_move_rounds} {incr round} {
        lassign [node_costs $bins $nodes $first] far_bin costs
        set moved 0
        foreach entry [lrange [lsort -real -index 1 $costs] 0 [expr {$::spare_move_trials - 1}]] {
            set trial [lreplace $nodes [lindex $entry 0] [lindex $entry 0] [lrange [nearest_site {*}[lrange $far_bin 0 1]] 0 1]]
            lassign [settle_nodes $bins $trial $first $::spare_move_passes] trial_worst trial
            if {$trial_worst < $worst} {
                set worst $trial_worst
                set nodes $trial
                set moved 1
                break
            }
        }
        if {!$moved} break
    }

    # densest clusters split in two by a short two-means run
    for {set split 0} {$split < $dense} {incr split} {
        array unset members
        set weights [lrepeat [llength $nodes] 0]
        foreach bin $bins {
            set owner [lindex [nearest_node [lindex $bin 0] [lindex $bin 1] $nodes] 0]
            lset weights $owner [expr {[lindex $weights $owner] + [lindex $bin 2]}]
            lappend members($owner) $bin
        }
        set largest $first
        for {set index $first} {$index < [llength $nodes]} {incr index} {
            if {[lindex $weights $index] > [lindex $weights $largest]} { set largest $index }
        }
        set group $members($largest)
        lassign [lindex $nodes $largest] cx cy
        set far_distance -1
        foreach bin $group {
            set distance [expr {hypot([lindex $bin 0] - $cx, [lindex $bin 1] - $cy)}]
            if {$distance > $far_distance} {
                set far_distance $distance
                set far [lrange $bin 0 1]
            }
        }
        set pair [list [list $cx $cy] $far]
        for {set round 0} {$round < 20} {incr round} {
            set sums {{0 0 0} {0 0 0}}
            foreach bin $group {
                lassign $bin x y weight
                set side [lindex [nearest_node $x $y $pair] 0]
                lassign [lindex $sums $side] sx sy sw
                lset sums $side [list [expr {$sx + $x * $weight}] [expr {$sy + $y * $weight}] [expr {$sw + $weight}]]
            }
            set pair [lmap sum $sums old $pair {
                lassign $sum sx sy sw
                expr {$sw > 0 ? [list [expr {$sx / $sw}] [expr {$sy / $sw}]] : $old}
            }]
        }
        set halves [dict create 0 {} 1 {}]
        foreach bin $group { dict lappend halves [lindex [nearest_node [lindex $bin 0] [lindex $bin 1] $pair] 0] $bin }
        set pair [lmap node $pair side {0 1} {
            expr {[llength [dict get $halves $side]] ? [site_for {*}$node [dict get $halves $side]] : $node}
        }]
        set nodes [concat [lreplace $nodes $largest $largest] $pair]
    }
    return $nodes
}

# REST OF THE POOL
# After the first global placement: nodes, then every cluster numbered from south-west to north-east. The
# band's clusters keep their cells and take their number, and their cells are free to move from here on like
# any other.
proc place_spare_pool {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    spare_sites
    set bins [logic_bins]

    # Clusters are added one at a time until every bin lies within the node reach.
    set count $::spare_clusters
    while 1 {
        set nodes [spare_nodes $bins $::spare_band_nodes $count $::spare_dense_clusters $::spare_refine_passes]
        set worst [worst_reach $bins $nodes]
        puts [format "spares: %d clusters reach %.1f um" $count [expr {$worst / $dbu}]]
        if {$worst <= $::spare_node_reach * $dbu || $count >= $::spare_clusters_max} break
        incr count
    }

    set band [llength $::spare_band_nodes]
    set keyed {}
    set index 0
    foreach node $nodes {
        lassign $node x y
        lappend keyed [list [expr {round($y / (50.0 * $dbu))}] $x $y $index]
        incr index
    }
    set order [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

    set channel [open $::reports/spare_pool.txt w]
    set number 0
    set cells 0
    foreach entry $order {
        lassign $entry row x y index
        set prefix [format spare_%02d $number]
        if {$index < $band} {
            foreach {suffix master} [spare_cluster_cells] {
                [$block findInst spare_band${index}_$suffix] rename ${prefix}_$suffix
            }
            foreach side {lo hi} { [$block findNet spare_band${index}_$side] rename ${prefix}_$side }
            set kind band
        } else {
            pack_cluster $prefix [expr {round($x)}] [expr {round($y)}] PLACED
            tie_cluster $prefix
            set kind placed
        }
        foreach {suffix master} [spare_cluster_cells] {
            set inst [$block findInst ${prefix}_$suffix]
            if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
            incr cells
        }
        puts $channel [format "%s %8.1f %6.1f %s" $prefix [expr {$x / $dbu}] [expr {$y / $dbu}] $kind]
        incr number
    }
    global_connect

    set sum 0.0
    set count 0
    set worst 0.0
    foreach bin $bins {
        lassign $bin x y weight
        set distance [lindex [nearest_node $x $y $nodes] 1]
        set sum [expr {$sum + $distance * $weight}]
        incr count $weight
        set worst [expr {max($worst, $distance)}]
    }
    set summary [format "spares: %d clusters, %d cells, logic to node mean %.1f um, worst %.1f um (bins of %.0f um, aim %.0f um)" \
        [llength $nodes] $cells [expr {$sum / $count / $dbu}] [expr {$worst / $dbu}] $::spare_bin $::spare_node_reach]
    puts $channel $summary
    close $channel
    puts $summary
}
