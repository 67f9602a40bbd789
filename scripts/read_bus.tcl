source [file join [file dirname [info script]] .. flow load.tcl]

# LOAD
# READ_BUS_STAGE names the database: 3_2_place is timed on the placement estimate, as the placement checks time
# it, and a later stage on its global routes, with the constraints read again behind the tree.
set stage $::env(READ_BUS_STAGE)
if {$stage eq "3_2_place"} {
    load_stage $stage
    estimate_parasitics -placement
    set scene_option {}
} else {
    load_stage $stage {slow fast}
    estimate_parasitics -global_routing
    read_constraints_as_written
    estimate_parasitics -global_routing
    set scene_option {-scenes slow}
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set summary [open $reports/read_bus_$stage.txt w]
proc note {text} {
    puts $::summary $text
    puts $text
}
proc um {value} { expr {$value / double($::dbu)} }
proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0} }
proc longest {values} { expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0} }
with_output_to_variable text { report_worst_slack -max -digits 3; report_tns -digits 3 }
note "$stage, worst slack at slow: [string map {\n {, }} [string trim $text]]"

# WIRE LENGTHS
# Sums of pin-to-pin distances, as the floorplan comparison measured them.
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

# Worst slack and count of failing endpoints over the paths that the options select
proc path_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        {*}$::scene_option {*}$args]
    if {[llength $paths] == 0} { error "read bus: no path for $args" }
    set slacks [lmap path $paths { get_property $path slack }]
    set failing [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
    list [tcl::mathfunc::min {*}$slacks] $failing [llength $paths]
}

# READ BUSES
# For each macro: the paths from its data outputs into the wrapper registers, the paths
# from those registers on into the engine, and the wire lengths of both.
note [format "%-22s %5s | %-37s | %-37s | %6s" "" "" "macro to register" "register to engine" beside]
note [format "%-22s %5s | %8s %8s %9s %8s | %8s %8s %9s %8s | %6s" macro bits "mean um" "max um" "slack ns" failing \
    "mean um" "max um" "slack ns" failing pins]
set register_area 0.0
set register_count 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set to_register {}
    set to_engine {}
    set registers {}
    set outputs {}
    set beside 0
    set edge [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [wrapper_register $iterm] register hop
        if {$register eq ""} { error "read bus: [$inst getName]/[[$iterm getMTerm] getName] reaches no register" }
        lappend to_register $hop
        lappend to_engine [reach [[$register getInst] findITerm Q] 4]
        lappend registers [[$register getInst] getName]
        lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$hop <= 40.0 * $dbu} { incr beside }
        set master [[$register getInst] getMaster]
        set register_area [expr {$register_area + [$master getWidth] * double([$master getHeight])}]
        incr register_count
    }
    lassign [path_slack -through [get_pins $outputs]] in_slack in_failing
    lassign [path_slack -from [get_cells $registers]] out_slack out_failing
    note [format "%-22s %5d | %8.1f %8.1f %9.3f %8d | %8.1f %8.1f %9.3f %8d | %6d" [$inst getName] [llength $outputs] \
        [um [mean $to_register]] [um [longest $to_register]] $in_slack $in_failing \
        [um [mean $to_engine]] [um [longest $to_engine]] $out_slack $out_failing $beside]
}
note [format "%d read registers, %.0f um2; beside pins counts registers within 40 um of wire of their pin" \
    $register_count [expr {$register_area / $dbu / $dbu}]]

# DENSITY BESIDE THE MACROS
# Cell area over row area in a band of rows along each macro's pin edge, as deep as the band given and as long
# as the pin edge, counted by cell centre; then the floorplan's named regions.
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    lappend placed [list [$box xCenter] [$box yCenter] [expr {[$master getWidth] * double([$master getHeight])}]]
}
proc density {boxes} {
    set row_area 0.0
    set cell_area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach row $::rows {
            lassign $row rx0 ry0 rx1 ry1
            set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
            set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
            if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area + double($dx) * $dy}] }
        }
        foreach cell $::placed {
            lassign $cell x y area
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set cell_area [expr {$cell_area + $area}] }
        }
    }
    set scale [expr {double($::dbu) * $::dbu}]
    list [expr {$row_area / $scale}] [expr {$cell_area / $scale}] [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
}
set halo [expr {round($macro_pin_halo * $dbu)}]
foreach depth {20 40} {
    set reach [expr {round($depth * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            lassign [pin_xy $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        if {$y1 - $y0 < $x1 - $x0} {
            if {$y0 >= [$box yMax] - $halo} {
                set band [list $x0 [expr {[$box yMax] + $halo}] $x1 [expr {[$box yMax] + $halo + $reach}]]
            } else {
                set band [list $x0 [expr {[$box yMin] - $halo - $reach}] $x1 [expr {[$box yMin] - $halo}]]
            }
        } elseif {$x0 >= [$box xMax] - $halo} {
            set band [list [expr {[$box xMax] + $halo}] $y0 [expr {[$box xMax] + $halo + $reach}] $y1]
        } else {
            set band [list [expr {[$box xMin] - $halo - $reach}] $y0 [expr {[$box xMin] - $halo}] $y1]
        }
        lassign [density [list $band]] row_area cell_area percent
        note [format "beside %-22s %2d um deep: rows %7.0f um2, cells %7.0f um2, density %5.1f%%" [$inst getName] $depth \
            $row_area $cell_area $percent]
    }
}
set regions {}
set channel [open $reports/floorplan_regions.txt]
foreach line [split [string trim [read $channel]] \n] {
    dict lappend regions [lrange $line 4 end] [lmap value [lrange $line 0 3] { expr {round($value * $dbu)} }]
}
close $channel
dict for {name boxes} $regions {
    lassign [density $boxes] row_area cell_area percent
    note [format "region %-34s rows %8.0f um2, cells %8.0f um2, density %5.1f%%" $name $row_area $cell_area $percent]
}
close $summary
