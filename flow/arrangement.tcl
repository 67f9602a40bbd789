source [file join [file dirname [info script]] load.tcl]
load_stage 3_2_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set summary [open $reports/arrangement.txt w]
proc note {text} {
    puts $::summary $text
    puts $text
}
proc um {value} { expr {$value / double($::dbu)} }
set arrangement_name [expr {[info exists ::env(FLOORPLAN_ARRANGEMENT)] && $::env(FLOORPLAN_ARRANGEMENT) ne ""
    ? $::env(FLOORPLAN_ARRANGEMENT) : "settings"}]
note "arrangement $arrangement_name: west side $macro_arrangement, ring $ring_arrangement,\
    capture channel $capture_channel um, ring channel $ring_channel um, halos $macro_pin_halo um on the pin edge\
    and $macro_side_halo um elsewhere"
set core [$block getCoreArea]
set die [$block getDieArea]
note [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# PLACED TIMING
estimate_parasitics -placement
with_output_to_variable text { report_worst_slack -max -digits 3; report_tns -digits 3 }
note "placed timing at slow: [string map {\n {, }} [string trim $text]]"
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $reports/arrangement_placed_paths.txt

# GLOBAL ROUTE
# The flow's layers and adjustments, without the clock tree. The route is kept even with overflow, which the
# log then counts.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set log $reports/arrangement_groute.log
log_begin $log
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/arrangement_congestion.rpt \
    -guide_file $results/arrangement.guide -verbose
log_end
set channel [open $log]
set text [read $channel]
close $channel
set overflow {}
foreach line [split $text \n] {
    if {[regexp {^(Metal\d|TopMetal\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
        -> layer resource demand usage overflow_h overflow_v overflow_total]} {
        lappend overflow [list $layer $resource $demand $usage $overflow_total]
    }
}
if {[llength $overflow] == 0} { error "arrangement: no usage table in $log" }
if {![regexp -line {Tightest area (.*)$} $text -> tightest]} { error "arrangement: no tightest area in $log" }
foreach entry $overflow {
    lassign $entry layer resource demand usage total
    note [format "global route %-9s resource %6d, demand %6d, usage %5.2f%%, overflow %d" $layer $resource $demand \
        $usage $total]
}
note "global route tightest area $tightest"
estimate_parasitics -global_routing
with_output_to_variable text { report_worst_slack -max -digits 3; report_tns -digits 3 }
note "global-route timing at slow: [string map {\n {, }} [string trim $text]]"
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $reports/arrangement_groute_paths.txt
report_checks -path_delay max -fields {cap slew fanout} -digits 3 > $reports/arrangement_groute_worst.txt
with_output_to_variable text { report_wire_length -summary -global_route }
puts $summary [string trim $text]

# READ BUSES
# For each data output of a capture or template macro: the wire from the macro pin to its wrapper register,
# then the longest chain of wires from that register through the half select to the first registers of the
# engine, each as the sum of pin-to-pin distances.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    list $x $y
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# Longest sum of hop lengths from an output pin to any register data pin, through at most depth cells
proc reach {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set from [pin_xy $iterm]
    set longest 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set hop [distance $from [pin_xy $load]]
        if {[is_register $inst]} {
            set longest [expr {max($longest, $hop)}]
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { set longest [expr {max($longest, $hop + [reach $out [expr {$depth - 1}]])}] }
            }
        }
    }
    return $longest
}

# The register behind a macro output, through the buffers and inverters that repair may have put on the wire,
# and the length
proc wrapper_register {iterm} {
    set length 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set from [pin_xy $iterm]
        set next ""
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[is_register $inst]} { return [list $load [expr {$length + [distance $from [pin_xy $load]]}]] }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                || [string match sg13g2_inv_* [[$inst getMaster] getName]]} { set next $load }
        }
        if {$next eq ""} break
        set length [expr {$length + [distance $from [pin_xy $next]]}]
        foreach out [[$next getInst] getITerms] { if {[$out isOutputSignal]} { set iterm $out } }
    }
    return {"" 0}
}

foreach {group pattern} {capture u_cap* template u_tmpl* ring u_ring*} {
    set first {}
    set whole {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            lassign [wrapper_register $iterm] register hop
            if {$register eq ""} { error "arrangement: [$inst getName]/[[$iterm getMTerm] getName] reaches no register" }
            lappend first $hop
            lappend whole [expr {$hop + [reach [[$register getInst] findITerm Q] 4]}]
        }
    }
    set count [llength $first]
    note [format "%s read bus, %d bits: macro to register mean %.1f um, longest %.1f um;\
        macro to engine mean %.1f um, longest %.1f um" $group $count \
        [um [expr {[tcl::mathop::+ {*}$first] / double($count)}]] [um [tcl::mathfunc::max {*}$first]] \
        [um [expr {[tcl::mathop::+ {*}$whole] / double($count)}]] [um [tcl::mathfunc::max {*}$whole]]]
}

# REGION DENSITY
# Cell area over row area in each named region of the floorplan, cells counted by their centre.
set regions {}
set channel [open $reports/floorplan_regions.txt]
foreach line [split [string trim [read $channel]] \n] {
    set name [lrange $line 4 end]
    set box [lmap value [lrange $line 0 3] { expr {round($value * $dbu)} }]
    dict lappend regions $name $box
}
close $channel
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    lappend placed [list [$box xCenter] [$box yCenter] [expr {[$master getWidth] * double([$master getHeight])}]]
}
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
dict for {name boxes} $regions {
    set row_area 0.0
    set cell_area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
            set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
            if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area + double($dx) * $dy}] }
        }
        foreach cell $placed {
            if {[inside [lindex $cell 0] [lindex $cell 1] $box]} { set cell_area [expr {$cell_area + [lindex $cell 2]}] }
        }
    }
    set scale [expr {double($dbu) * $dbu}]
    note [format "region %-34s rows %8.0f um2, cells %8.0f um2, density %5.1f%%" $name [expr {$row_area / $scale}] \
        [expr {$cell_area / $scale}] [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}

# PLACEABLE ROWS
# Row area outside the hard blockages of the pin halos, against the cells placed
set row_total 0.0
foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set row_total [expr {$row_total + double($rx1 - $rx0) * ($ry1 - $ry0)}]
}
set blocked 0.0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set b [$blockage getBBox]
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set dx [expr {min([$b xMax], $rx1) - max([$b xMin], $rx0)}]
        set dy [expr {min([$b yMax], $ry1) - max([$b yMin], $ry0)}]
        if {$dx > 0 && $dy > 0} { set blocked [expr {$blocked + double($dx) * $dy}] }
    }
}
set cells_total [tcl::mathop::+ {*}[lmap cell $placed { lindex $cell 2 }]]
set scale [expr {double($dbu) * $dbu}]
note [format "placeable rows %.0f um2 (%.0f um2 of rows less %.0f um2 under pin halos), cells %.0f um2, density %.1f%%" \
    [expr {($row_total - $blocked) / $scale}] [expr {$row_total / $scale}] [expr {$blocked / $scale}] \
    [expr {$cells_total / $scale}] [expr {100.0 * $cells_total / ($row_total - $blocked)}]]

# CLOCK ENTRY
# Distance along x and y from the clk_core pin to each SRAM clock pin, the length that the tree must cover
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_box [$clock_pin getBBox]
set clock_xy [list [$clock_box xCenter] [$clock_box yCenter]]
set entries {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL"} { error "arrangement: [$inst getName] has no A_CLK" }
    lappend entries [list [$inst getName] [um [distance $clock_xy [pin_xy $iterm]]] [macro_pin_edge $inst]]
}
foreach entry [lsort -real -index 1 $entries] {
    lassign $entry name length edge
    note [format "clock entry %-22s %7.1f um from clk_core, pins on its %s edge" $name $length $edge]
}
close $summary

# OUTLINES FOR THE MAP
# The die and each macro's box in um, with the edge that its signal pins lie on.
set channel [open $reports/arrangement_layout.txt w]
puts $channel [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [pin_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    set fx [expr {($sx / $count - [$box xMin]) / double([$box getDX])}]
    set fy [expr {($sy / $count - [$box yMin]) / double([$box getDY])}]
    set side [expr {$fy < 0.1 ? "south" : $fy > 0.9 ? "north" : $fx < 0.1 ? "west" : $fx > 0.9 ? "east" : "inside"}]
    puts $channel [format "macro %s %.3f %.3f %.3f %.3f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] $side]
}
close $channel
