# SCAN STITCH
# Eight chains by location: chains 0 to 6 share the clk_core flops in horizontal bands from north to south,
# chain 7 takes the clk_reg flops. A flop whose output feeds only the data pin of one other flop of its domain
# (a synchronizer stage or a shift register) keeps that flop as its successor, so no chain ends on a
# synchronizer's first stage and no stage gains a load.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc is_scan_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}

# A spare flop is held in reset by a tie-low cell (its cluster's spare_NN_lo) and joins no chain, since it
# would shift only zeros and would no longer be a spare by its connections.
proc held_in_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { return 1 }
    }
    return 0
}

# flops by clock
set domain [dict create]
set skipped 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[held_in_reset $inst]} {
        incr skipped
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk_core clk_reg}} { error "scan stitch: [$inst getName] is clocked from '$root'" }
    dict set domain $inst $root
}

# strings of flops that must stay in order
set next [dict create]
set has_prev [dict create]
dict for {inst root} $domain {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set sinks [loads_of $net]
    if {[llength $sinks] != 1} continue
    set sink [lindex $sinks 0]
    set other [$sink getInst]
    if {[[$sink getMTerm] getName] ne "D" || ![dict exists $domain $other]} continue
    if {[dict get $domain $other] ne $root || [dict exists $has_prev $other]} continue
    dict set next $inst $other
    dict set has_prev $other 1
}
set strings {clk_core {} clk_reg {}}
set placed [dict create]
dict for {inst root} $domain {
    if {[dict exists $has_prev $inst]} continue
    set members [list $inst]
    dict set placed $inst 1
    while {[dict exists $next [lindex $members end]]} {
        set member [dict get $next [lindex $members end]]
        if {[dict exists $placed $member]} break
        lappend members $member
        dict set placed $member 1
    }
    dict lappend strings $root [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter] $members]
}
# flops on a closed ring of single loads
dict for {inst root} $domain {
    if {![dict exists $placed $inst]} {
        dict lappend strings $root [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter] [list $inst]]
        dict set placed $inst 1
    }
}

# Splits strings, sorted by one coordinate, into parts of nearly equal flop counts.
proc split_even {strings parts index} {
    set total 0
    foreach s $strings { incr total [llength [lindex $s 2]] }
    set out {}
    set part {}
    set count 0
    set cut 1
    foreach s [lsort -real -index $index $strings] {
        lappend part $s
        incr count [llength [lindex $s 2]]
        if {$cut < $parts && $count >= $total * $cut / double($parts)} {
            lappend out $part
            set part {}
            incr cut
        }
    }
    lappend out $part
    while {[llength $out] < $parts} { lappend out {} }
    return $out
}

# Orders a band in rows that snake from east to west and back, so that it starts and ends on the east side.
proc snake {strings rows} {
    set order {}
    set east_first 1
    foreach row [lreverse [split_even $strings $rows 1]] {
        set sorted [lsort -real -index 0 $row]
        if {$east_first} { set sorted [lreverse $sorted] }
        foreach s $sorted { lappend order {*}[lindex $s 2] }
        set east_first [expr {!$east_first}]
    }
    return $order
}

set chains [lmap band [lreverse [split_even [dict get $strings clk_core] 7 1]] { snake $band 4 }]
lappend chains [snake [dict get $strings clk_reg] 2]

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $q connect $net
    }
    return [$q getNet]
}

# A flop whose output reaches an output pin through one cell passes the chain on through a buffer of its own, so
# that hold repair of the shift path lands on that branch and never on the pin's path. On the chain's output
# registers such a repair once put a delay cell ahead of cho_data[1], 0.1 ns of the pair's cho_ margin.
proc drives_output_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach other [[$iterm getInst] getITerms] {
            if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
            foreach bterm [[$other getNet] getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { return 1 } }
        }
    }
    return 0
}

proc scan_source {inst} {
    set net [output_net $inst]
    if {![drives_output_pin $net]} { return $net }
    set block [ord::get_db_block]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_tap_[$inst getId]"]
    set branch [odb::dbNet_create $block "scan_tap_[$inst getId]_out"]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $branch
    set box [$inst getBBox]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus PLACED
    incr ::scan_taps
    return $branch
}
set scan_taps 0

# The scan ports had nothing to buffer before, so each gets its port buffer at its pin now.
proc port_buffer {bterm outer inner} {
    set block [ord::get_db_block]
    set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set box [$buffer getBBox]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$box getDX])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
    $buffer setPlacementStatus PLACED
}

set report [open $reports/scan_chains.txt w]
for {set i 0} {$i < 8} {incr i} {
    set members [lindex $chains $i]
    if {[llength $members] == 0} { error "scan stitch: chain $i has no flops" }
    set scan_in [$block findBTerm "scan_in\[$i\]"]
    set scan_out [$block findBTerm "scan_out\[$i\]"]
    set pin_net [$scan_in getNet]
    if {$pin_net eq "NULL"} {
        set pin_net [odb::dbNet_create $block "scan_in_$i"]
        $scan_in connect $pin_net
    }
    set net [odb::dbNet_create $block "scan_in_${i}_buffered"]
    port_buffer $scan_in $pin_net $net
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [scan_source $inst]
    }

    # the port was tied low until now
    set tied [$scan_out getNet]
    $scan_out disconnect
    set pin_net [odb::dbNet_create $block "scan_out_$i"]
    $scan_out connect $pin_net
    port_buffer $scan_out $net $pin_net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        if {[llength [loads_of $tied]] == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    set root [dict get $domain [lindex $members 0]]
    puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $i $root [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
global_connect
puts "scan stitch: [dict size $domain] flops in 8 chains, $skipped spare flops held in reset left out, $scan_taps flops driving output pins tapped"
