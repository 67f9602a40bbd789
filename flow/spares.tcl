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
    set halo [expr {round($::macro_halo * $dbu)}]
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
    set bins {}
    foreach key [array names sums] {
        lassign $sums($key) sx sy count
        lappend bins [list [expr {$sx / double($count)}] [expr {$sy / double($count)}] $count]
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
            lset nodes $index [list $cx $cy]
        }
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
    set bins [logic_bins]
    set nodes [spare_nodes $bins $::spare_band_nodes $::spare_clusters $::spare_dense_clusters $::spare_refine_passes]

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
    set summary [format "spares: %d clusters, %d cells, logic to node mean %.1f um, worst %.1f um (bins of %.0f um)" \
        [llength $nodes] $cells [expr {$sum / $count / $dbu}] [expr {$worst / $dbu}] $::spare_bin]
    puts $channel $summary
    close $channel
    puts $summary
}
