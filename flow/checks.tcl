source [file join [file dirname [info script]] load.tcl]
load_stage 3_2_place
estimate_parasitics -placement

# CHECKS
# Each check adds to the list of failures, and the run stops after all have run.
set failures {}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_text { check_setup -verbose }
set channel [open $reports/check_setup.txt w]
puts -nonewline $channel $setup_text
close $channel
if {[string trim $setup_text] ne ""} {
    lappend failures "check_setup reports [llength [split [string trim $setup_text] \n]] lines, see check_setup.txt"
}

# macros: fixed, inside the core, on the grid, their keep-outs apart, no cell in a keep-out
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [expr {round(0.005 * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$macro getOrient] ni {R0 MX R90 R270}} { lappend failures "macro $name is turned [$macro getOrient]" }
    lassign [macro_keepout $macro] x0 y0 x1 y1
    foreach other $macros {
        if {$other eq $macro} continue
        lassign [macro_keepout $other] ox0 oy0 ox1 oy1
        if {$x1 > $ox0 && $x0 < $ox1 && $y1 > $oy0 && $y0 < $oy1} {
            lappend failures "macro $name and [$other getName] overlap in their halos"
        }
    }
}
set keepouts [lmap macro $macros { macro_keepout $macro }]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} { incr intruders }
    }
}
if {$intruders > 0} { lappend failures "$intruders cells inside a macro keep-out" }

# pins: inside the die on their own edge, and each cho_ pin at its chi_ twin's x and layer
set die [$block getDieArea]
set pin_x [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend failures "supply pin $name is not on TopMetal1" }
            }
        }
        continue
    }
    set side [expr {[string match chi_* $name] ? "north" : [string match cho_* $name] ? "south"
        : [string match smp_* $name] ? "west" : "east"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
                || [$box yMax] > [$die yMax]} {
                lappend failures "pin $name leaves the die"
            }
            set on_side [dict get [dict create north [expr {[$box yMax] == [$die yMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] west [expr {[$box xMin] == [$die xMin]}] \
                east [expr {[$box xMax] == [$die xMax]}]] $side]
            if {!$on_side} { lappend failures "pin $name is not on the $side edge" }
            if {$layer eq "TopMetal2"} { lappend failures "pin $name is on TopMetal2" }
            dict set pin_x $name [list [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
        }
    }
}
dict for {name place} $pin_x {
    if {![string match chi_* $name]} continue
    set twin [string replace $name 0 2 cho]
    if {![dict exists $pin_x $twin] || [dict get $pin_x $twin] ne $place} {
        lappend failures "pin $twin is not at the x and layer of $name"
    }
}

# legal cell placement
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
    lappend failures "illegal placement: $message"
}

# supplies: every supply pin on VDD or VSS, and both grids reach every instance
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open_supplies
            if {$open_supplies <= 10} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is open" }
        }
    }
}
if {$open_supplies > 0} { lappend failures "$open_supplies supply pins are not on VDD or VSS" }
foreach net {VDD VSS} {
    set log $reports/check_grid_$net.log
    log_begin $log
    set status [catch {check_power_grid -net $net -error_file $reports/check_grid_$net.rpt} message]
    log_end
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$status || [regexp -line {^\[(WARNING|ERROR) } $text]} { lappend failures "power grid $net: see [file tail $log]" }
}

# REPORTS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set channel [open $reports/placement.txt w]
puts $channel [format "core %.2f x %.2f um, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $macro_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $channel [format "instances %d" [llength [$block getInsts]]]
close $channel
report_cell_usage -file $reports/cell_usage.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.txt
report_checks -path_delay max -from [get_ports {chi_* cho_credit}] -digits 3 > $reports/chain_in_paths.txt
report_checks -path_delay max -to [get_ports {cho_* chi_credit}] -digits 3 > $reports/chain_out_paths.txt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_wns -digits 3
}
set channel [open $reports/timing.txt w]
puts -nonewline $channel $summary
close $channel
puts $summary

if {[llength $failures] > 0} {
    foreach failure $failures { puts "CHECK FAILED: $failure" }
    error "checks: [llength $failures] failed"
}
puts "checks: all passed"
set channel [open $results/3_2_place.checked w]
puts $channel "checks passed"
close $channel
