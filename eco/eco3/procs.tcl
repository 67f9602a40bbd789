# The layout net of a source, or an error if the net or its expected driver is missing.
proc source_net {block name} {
    set entry [lsearch -inline -exact -index 0 [lmap {key net polarity expression} $::eco3_sources {
        list $key $net $polarity
    }] $name]
    if {$entry eq ""} { error "eco3: no source $name" }
    set net [$block findNet [lindex $entry 1]]
    if {$net eq "NULL"} { error "eco3: source $name, net [lindex $entry 1], is not in the layout" }
    return $net
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pin positions of a net, drivers and loads
proc net_points {net} {
    lmap iterm [$net getITerms] { iterm_point $iterm }
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / 1000.0}
}

# The shortest distance from a point to any pin of the net
proc reach {point points} {
    set best ""
    foreach other $points {
        set d [distance $point $other]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return $best
}

# Free spares of a pool function, as names. A spare is free while every input is on its cluster's tie net.
proc free_spares {block function} {
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_(\\d\\d)_${function}\\d+$" $name -> cluster]} continue
        if {[dict exists $::bound $name]} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_${cluster}_* [$net getName]]} { set tied 0 }
        }
        if {$tied} { lappend free $name }
    }
    return $free
}

# Register clock pins of a net
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [register_master [[$iterm getInst] getMaster]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Leaf nets of clk_core that no clock gate feeds: reached from the port through single-input cells alone,
# driven by a tree buffer, and with a register clock pin among their loads.
proc ungated_leaves {block port} {
    set leaves {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set buffered [expr {[$net getBTerms] eq ""}]
        if {$buffered && [llength [clock_sinks $net]] > 0} { lappend leaves $net }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
            set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
            if {[llength $inputs] != 1 || [llength $outputs] != 1 || [register_master [$inst getMaster]]} continue
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL"} { lappend nets $next }
        }
    }
    return $leaves
}

# Nets of the buffer tree that holds the given net, from its root down, each with its input loads.
proc buffer_tree_nets {net} {
    while 1 {
        set driver [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $driver] != 1} break
        set inst [[lindex $driver 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    set tree {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return $tree
}

# The net among the candidates with room under the fanout limit and a pin nearest the point. Only nets that a
# buffer drives are taken, since a tree's root is a port or a gate whose load the tree was built for.
proc nearest_with_room {candidates point} {
    set best ""
    set best_distance 0
    foreach net $candidates {
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
        if {[input_loads $net] >= $::eco3_fanout_limit} continue
        set d [reach $point [net_points $net]]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco3: no net with room near $point" }
    list $best $best_distance
}

proc disconnect_and_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# The free spare of a pool function nearest a point
proc nearest_free {block function point} {
    set best ""
    foreach name [free_spares $block $function] {
        set d [distance $point [cell_centre [$block findInst $name]]]
        if {$best eq "" || $d < $best_distance} {
            set best $name
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco3: no free spare of function $function" }
    return $best
}

# Proved sources as a dict from name to net, from the file that make eco3-sources writes after its proof
proc read_proved {file} {
    if {![file exists $file]} { error "eco3: no proof of the sources, $file is missing" }
    set proved {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 2} { dict set proved {*}$line }
    }
    close $channel
    return $proved
}

# Nets of the clk_core tree, through buffers, inverters and clock gates
proc clock_tree_nets {block port} {
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[register_master [$inst getMaster]]} continue
            set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
            set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
            if {[llength $outputs] != 1} continue
            if {[llength $inputs] != 1 && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL"} { lappend nets $next }
        }
    }
    return $found
}

proc first_stage {name} {
    foreach pattern $::eco3_first_stages {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The register that drives a scan input, through buffers and delay cells, or empty
proc chain_source {net} {
    while 1 {
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $drivers] != 1} { return "" }
        set inst [[lindex $drivers 0] getInst]
        if {[register_master [$inst getMaster]]} { return $inst }
        set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# The chain hop for the flop: the nearest scan flop of clk_core, not a spare, whose scan input net feeds it
# alone, with neither it nor the register ahead of it a synchronizer's first stage. Returns its name and the
# net on its scan input.
proc chain_hop {block flop} {
    set tree [clock_tree_nets $block $::pool_clock_port]
    set point [cell_centre $flop]
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] || [$inst findITerm SCD] eq "NULL" || [first_stage $name]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![dict exists $tree [$clock getName]]} continue
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL" || [input_loads $net] != 1} continue
        set previous [chain_source $net]
        if {$previous eq "" || [first_stage [$previous getName]]} continue
        set d [distance $point [cell_centre $inst]]
        if {$best eq "" || $d < $best_distance} {
            set best [list $name [$net getName]]
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco3: no chain hop for [$flop getName]" }
    return $best
}

# Nets whose pins differ from the given snapshot, new nets included
proc touched_nets {block pins_before} {
    set touched {}
    dict for {net pins} [net_pins] {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} { lappend touched $net }
    }
    lsort $touched
}

# Every endpoint's worst slack, setup in the slow scenes and hold in the fast ones, as a dict from the check
# and the pin to the slack.
proc endpoint_slacks {} {
    set slacks {}
    foreach {side check corner} {max setup slow min hold fast} {
        foreach scene [scenes_at $corner] {
            foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1] {
                set pin [get_full_name [$path pin]]
                set slack [get_property $path slack]
                if {![dict exists $slacks $check $pin] || $slack < [dict get $slacks $check $pin]} {
                    dict set slacks $check $pin $slack
                }
            }
        }
    }
    return $slacks
}

# Endpoints under the margins: setup under the setup margin, or under release 1.2's slack less the allowed
# loss where that is lower, and hold under the hold margin.
proc margin_misses {before after} {
    set misses {}
    dict for {pin slack} [dict get $after setup] {
        set least $::eco3_setup_margin
        if {[dict exists $before setup $pin]} {
            set least [expr {min($least, [dict get $before setup $pin] - $::eco3_setup_loss)}]
        }
        if {$slack < $least - 1e-6} {
            lappend misses [format "setup %s %.3f ns, at least %.3f" $pin $slack $least]
        }
    }
    dict for {pin slack} [dict get $after hold] {
        if {$slack < $::eco_hold_margin - 1e-6} {
            lappend misses [format "hold %s %.3f ns, at least %.3f" $pin $slack $::eco_hold_margin]
        }
    }
    return $misses
}

# The endpoints that the touched nets feed, each with its setup slack at slow and hold slack at fast in
# release 1.2 and now. A clock net feeds the data inputs of its registers.
proc write_touched_endpoints {channel nets before after} {
    set ends {}
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {[llength $net] == 0} continue
        set pins [get_pins -quiet -of_objects $net]
        set drivers [lmap pin $pins { if {[get_property $pin direction] eq "output"} { set pin } else continue }]
        if {[llength $drivers] == 0} continue
        foreach pin [get_fanout -from $drivers -endpoints_only -flat] {
            dict set ends [get_full_name $pin] $name
        }
    }
    puts $channel [format "%-60s %9s %9s %9s %9s  %s" endpoint "setup 1.2" now "hold 1.2" now "touched net"]
    foreach pin [lsort [dict keys $ends]] {
        if {![dict exists $before setup $pin] && ![dict exists $before hold $pin]
            && ![dict exists $after setup $pin] && ![dict exists $after hold $pin]} continue
        set row {}
        foreach check {setup hold} {
            foreach slacks [list $before $after] {
                lappend row [expr {[dict exists $slacks $check $pin] ? [format %.3f [dict get $slacks $check $pin]] : "-"}]
            }
        }
        puts $channel [format "%-60s %9s %9s %9s %9s  %s" $pin {*}$row [dict get $ends $pin]]
    }
}
