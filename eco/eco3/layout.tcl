# Wire shapes of a net as layer and box, vias as the boxes of each of their layers
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Wire shapes of every signal net, as a dict from the net's name
proc all_wire_shapes {block} {
    set all {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set all [$net getName] [wire_shapes $net]
    }
    return $all
}

# Shapes that a net has now and did not have in the snapshot
proc new_wire_shapes {block before} {
    set new {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set old [expr {[dict exists $before [$net getName]] ? [dict get $before [$net getName]] : {}}]
        set now [wire_shapes $net]
        if {$now eq $old} continue
        set known {}
        foreach shape $old { dict set known $shape 1 }
        foreach shape $now {
            if {![dict exists $known $shape]} { lappend new $shape }
        }
    }
    return $new
}

# Metal fill shapes of a DEF as layer and box
proc read_fills {def} {
    set channel [open $def]
    set text [read $channel]
    close $channel
    set start [string first "\nFILLS " $text]
    set end [string first "\nEND FILLS" $text $start]
    if {$start < 0 || $end < 0} { error "eco3: no FILLS section in $def" }
    set fills {}
    foreach {all layer x1 y1 x2 y2} [regexp -all -inline -- \
        {- LAYER (\S+)[^\n]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [string range $text $start $end]] {
        lappend fills [list $layer $x1 $y1 $x2 $y2]
    }
    return $fills
}

# A fill shape's clearance to wires on its layer, in database units, from the flow's fill settings
proc fill_clearance {layer} {
    set prefix metal
    if {$layer in $::dense_fill_layers} { set prefix dense }
    if {$layer eq "TopMetal1"} { set prefix top }
    expr {round([set ::${prefix}_fill_clearance] * 1000)}
}

# Puts back every fill shape that no new wire comes within its clearance of, and returns the kept shapes and
# the boxes of the ones left out, as layer and box.
proc restore_fills {block fills shapes} {
    set bin 20000
    set grid {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set clearance [fill_clearance $layer]
        set box [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
        for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
            for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
                dict lappend grid "$layer $i $j" $box
            }
        }
    }
    set tech [ord::get_db_tech]
    set kept {}
    set left {}
    foreach fill $fills {
        lassign $fill layer x1 y1 x2 y2
        set clash 0
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$clash} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$clash} {incr j} {
                if {![dict exists $grid "$layer $i $j"]} continue
                foreach box [dict get $grid "$layer $i $j"] {
                    lassign $box bx1 by1 bx2 by2
                    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { set clash 1; break }
                }
            }
        }
        if {$clash} {
            lappend left $fill
        } else {
            odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x1 $y1 $x2 $y2
            lappend kept $fill
        }
    }
    list $kept $left
}

# Left-out fill boxes merged, layer by layer, where they lie within a few microns of each other
proc merge_windows {boxes} {
    set reach 3000
    set merged {}
    foreach layer [lsort -unique [lmap box $boxes { lindex $box 0 }]] {
        set open [lmap box $boxes { if {[lindex $box 0] eq $layer} { lrange $box 1 end } else continue }]
        set done 0
        while {!$done} {
            set done 1
            set next {}
            foreach box $open {
                lassign $box x1 y1 x2 y2
                set joined 0
                for {set i 0} {$i < [llength $next]} {incr i} {
                    lassign [lindex $next $i] a1 b1 a2 b2
                    if {$x1 - $reach < $a2 && $a1 < $x2 + $reach && $y1 - $reach < $b2 && $b1 < $y2 + $reach} {
                        lset next $i [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
                        set joined 1
                        set done 0
                        break
                    }
                }
                if {!$joined} { lappend next $box }
            }
            set open $next
        }
        foreach box $open { lappend merged [list $layer {*}$box] }
    }
    return $merged
}

# Draws fill again over each left-out shape's box, with release 1.2's fill rules for its layer alone.
proc refill_windows {windows} {
    set rules [file dirname $::env(ECO_START)]/fill_rules.json
    if {![file exists $rules]} { error "eco3: no fill rules $rules" }
    foreach window $windows {
        lassign $window layer x1 y1 x2 y2
        set layer_rules $::results/eco3/fill_rules_$layer.json
        if {![file exists $layer_rules]} {
            file mkdir [file dirname $layer_rules]
            exec python3 -c {import json, sys
rules = json.load(open(sys.argv[1]))
rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name == sys.argv[2]}
json.dump(rules, open(sys.argv[3], "w"), indent=1)} $rules $layer $layer_rules
        }
        density_fill -rules $layer_rules -area [lmap v [list $x1 $y1 $x2 $y2] { ord::dbu_to_microns $v }]
    }
}

# Whether a released shape is still drawn: equal to a shape of the net now, or a wire segment that the net's
# segments now cover along its whole length, as where a branch joins it and splits it in two.
proc shape_kept {shape now} {
    if {$shape in $now} { return 1 }
    lassign $shape layer x1 y1 x2 y2
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    set spans {}
    foreach other $now {
        lassign $other other_layer a1 b1 a2 b2
        if {$other_layer ne $layer} continue
        if {$horizontal && $b1 <= $y1 && $b2 >= $y2 && $a2 > $x1 && $a1 < $x2} { lappend spans [list $a1 $a2] }
        if {!$horizontal && $a1 <= $x1 && $a2 >= $x2 && $b2 > $y1 && $b1 < $y2} { lappend spans [list $b1 $b2] }
    }
    set reach [expr {$horizontal ? $x1 : $y1}]
    set end [expr {$horizontal ? $x2 : $y2}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $reach} { return 0 }
        if {$to > $reach} { set reach $to }
    }
    expr {$reach >= $end}
}
