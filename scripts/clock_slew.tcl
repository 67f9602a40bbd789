source [file join [file dirname [info script]] spares.tcl]
set corners {slow typ fast}
set mode $::env(SLEW_MODE)
set report $::env(SLEW_REPORT)

# ROUTED LAYOUT AT EACH CORNER
# Each corner takes its own libraries and its own parasitics.
foreach lef $::env(SLEW_LEFS) { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(SLEW_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(SLEW_DB)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $::env(SLEW_SPEF_[string toupper $corner]) }

# A net without parasitics would show too short a slew. An output without a load, such as a spare cell's, has
# no net to annotate and is not counted.
set failures {}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text \
        -> bare listed part]} {
    lappend failures "$design $mode: no count of nets without parasitics"
} else {
    set open_outputs 0
    foreach name [split [string trim $listed] \n] {
        set iterm [[ord::get_db_block] findITerm [string trim $name]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            incr open_outputs
        }
    }
    set bare [expr {$bare - $open_outputs}]
    if {$bare + $part > 0} {
        lappend failures "$design $mode: $bare drivers without parasitics and $part with them in part"
    }
}

# A test case may change the tree once the parasitics are read.
if {[info exists ::env(SLEW_CASE)] && $::env(SLEW_CASE) ne ""} { source $::env(SLEW_CASE) }

# LIMITS
# The clock-path limits as the timer holds them, written back out of it, so that a limit on an object that
# matches nothing counts as no limit.
set written [file rootname $report].sdc
write_sdc -digits 4 $written
set channel [open $written]
set sdc [read $channel]
close $channel
set limits {}
foreach {line value names} [regexp -all -inline -line \
    {^set_max_transition (?:-rise |-fall )?-clock_path (?:-rise |-fall )?(\S+) \[get_clocks \{([^\}]*)\}\]$} $sdc] {
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
    }
}

# CLOCK NETWORKS
# From each clock's source through every cell that passes the clock on, such as buffers, clock gates and
# muxes, to the pins where it ends: register and macro clock pins, and loads without arcs such as antenna
# diodes. An arc that case analysis turns off passes nothing.
proc passes_clock {edge} {
    expr {[$edge role] eq "combinational" && ![$edge is_disabled_constant]}
}

proc clock_network {clock} {
    set found [dict create]
    set drivers {}
    foreach source [get_property $clock sources] {
        dict set found [get_full_name $source] [list $source source]
        lappend drivers $source
    }
    while {[llength $drivers] > 0} {
        set drivers [lassign $drivers driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach pin [get_pins -of_objects $net] {
            set name [get_full_name $pin]
            if {[dict exists $found $name] || [get_property $pin direction] ne "input"} continue
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[[$inst getMaster] isBlock]} {
                dict set found $name [list $pin macro]
                continue
            }
            set edges [get_timing_edges -from $pin]
            set outputs {}
            foreach edge $edges {
                if {[passes_clock $edge]} { lappend outputs [$edge to_pin] }
            }
            if {[llength $outputs] == 0} {
                dict set found $name [list $pin [expr {[llength $edges] > 0 ? "register" : "other"}]]
                continue
            }
            dict set found $name [list $pin cell]
            foreach output $outputs {
                set output_name [get_full_name $output]
                if {[dict exists $found $output_name]} continue
                dict set found $output_name [list $output cell]
                lappend drivers $output
            }
        }
    }
    return $found
}

# Worst rising or falling slew at a pin in one corner, or empty where the timer gives none.
proc pin_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 4 $pin }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)\s*$} $text -> rise fall]} { return "" }
    set slew [expr {max($rise, $fall)}]
    if {$slew <= 0.0} { return "" }
    return $slew
}

# SLEWS
# Spare flops are clocked from the tree's leaves and count as register clock pins.
# A spare flop put to use is shown with its own slews, since its clock may be joined to a distant leaf.
set spares [spare_cells [ord::get_db_block]]
set used_flops {}
dict for {cell kind} [pool_cells_in_use [ord::get_db_block] $spares] {
    if {$kind eq "flop"} { dict set used_flops $cell 0 }
}
set lines {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set network [clock_network $clock]
    set counts [dict create source 0 cell 0 register 0 macro 0 other 0]
    set spare_sinks 0
    set used_pins {}
    dict for {pin entry} $network {
        dict incr counts [lindex $entry 1]
        if {[lindex $entry 1] ne "register"} continue
        set cell [regsub {/[^/]+$} $pin {}]
        if {[dict exists $spares $cell]} { incr spare_sinks }
        if {[dict exists $used_flops $cell]} {
            dict incr used_flops $cell
            lappend used_pins $pin
        }
    }
    set sinks [expr {[dict get $counts register] + [dict get $counts macro]}]
    lappend lines [format "%s %s %s: %d pins (%d of buffers and gates, %d register and %d macro clock pins, %d other)" \
        $design $mode $name [dict size $network] {*}[dict values [dict remove $counts source]]]
    lappend lines [format "  %d of the register clock pins are of spare flops" $spare_sinks]
    if {$sinks == 0} { lappend failures "$design $mode $name reaches no register or macro clock pin" }
    if {![dict exists $limits $name]} {
        lappend failures "$design $mode: the constraints set no clock-path transition limit on $name"
        set limit ""
    } else {
        set limit [dict get $limits $name]
    }
    foreach corner $corners {
        set worst 0.0
        set worst_pin ""
        set over {}
        set unread {}
        dict for {pin_name entry} $network {
            set slew [pin_slew [lindex $entry 0] $corner]
            if {$slew eq ""} {
                lappend unread $pin_name
                continue
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin_name
            }
            if {$limit ne "" && $slew > $limit} { lappend over $pin_name }
        }
        lappend lines [format "  %-4s worst %.3f ns at %s, limit %s" $corner $worst $worst_pin \
            [expr {$limit eq "" ? "none" : [format "%.3f ns" $limit]}]]
        if {[llength $over] > 0} {
            lappend failures [format "%s %s %s %s: %d pins over %.3f ns, worst %.3f ns at %s" $design $mode $corner \
                $name [llength $over] $limit $worst $worst_pin]
        }
        if {[llength $unread] > 0} {
            lappend failures [format "%s %s %s %s: no slew at %d pins, such as %s" $design $mode $corner $name \
                [llength $unread] [lindex $unread 0]]
        }
    }
    foreach pin $used_pins {
        set slews [lmap corner $corners {
            set slew [pin_slew [lindex [dict get $network $pin] 0] $corner]
            if {$slew eq ""} { string cat $corner " none" } else { format "%s %.3f" $corner $slew }
        }]
        lappend lines [format "  %s, a spare flop put to use: %s ns" $pin [join $slews {, }]]
    }
}
dict for {cell count} $used_flops {
    if {$count == 0} { lappend failures "$design $mode: $cell, a spare flop put to use, is on no clock network" }
}
if {[llength [get_clocks *]] == 0} { lappend failures "$design $mode: the constraints create no clock" }

# REPORT
foreach failure $failures { lappend lines "FAILED: $failure" }
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures] > 0} { error "clock slew: [llength $failures] failures in $design $mode" }
puts "clock slew: $design $mode passed"
