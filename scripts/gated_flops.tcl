lassign $argv netlist least_percent
set libraries [lrange $argv 2 end]
if {$netlist eq "" || ![string is double -strict $least_percent] || [llength $libraries] == 0} {
    puts "usage: tclsh gated_flops.tcl NETLIST LEAST_PERCENT LIBERTY..."
    exit 2
}

proc stop {text} {
    puts "FAIL gated_share  $text"
    puts "gated flops: could not be measured"
    exit 1
}

source [file join [file dirname [info script]] netlist.tcl]
read_liberty_cells $libraries
read_flat_netlist $netlist

# CLOCK TRACE
# Back from a flop's clock pin through buffers and inverters to a clock gate, a port or other logic.
proc trace {net} {
    set seen {}
    while {1} {
        if {[info exists ::source_of($net)]} {
            set found $::source_of($net)
            break
        }
        if {[lsearch -exact $seen $net] >= 0} {
            set found [list loop $net]
            break
        }
        lappend seen $net
        if {[port_of $net] eq "input"} {
            set found [list port $net]
            break
        }
        if {[info exists ::driver($net)]} {
            lassign $::driver($net) name cell pins
            if {$::kind($cell) eq "gate"} {
                set found [list gate $name]
                break
            }
            if {[info exists ::passes($cell)]} {
                set net [dict get $pins [lindex $::passes($cell) 1]]
                continue
            }
            set found [list logic "$name ($cell)"]
            break
        }
        if {[info exists ::alias($net)]} {
            set net $::alias($net)
            continue
        }
        if {[info exists ::unknown_on($net)]} {
            set found [list unknown [lindex $::unknown_on($net) 0]]
            break
        }
        set found [list undriven $net]
        break
    }
    foreach net $seen { set ::source_of($net) $found }
    return $found
}

# COUNT BY UNIT
# Spare flops of a final netlist hold no state and are left out. A spare put to use counts again.
set spares [netlist_spares]
set spare_flops 0
set flops [dict create]
set gated [dict create]
set problems {}
set logic_clocked {}
set clocked_by [dict create]
foreach instance $instances {
    lassign $instance name cell pins
    if {![info exists kind($cell)] || $kind($cell) ne "flop"} continue
    if {[dict exists $spares $name]} {
        incr spare_flops
        continue
    }
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    dict incr flops $unit
    if {![dict exists $gated $unit]} { dict set gated $unit 0 }
    if {![dict exists $pins $clock_pin($cell)]} {
        lappend problems "$name has no $clock_pin($cell) connection"
        continue
    }
    lassign [trace [dict get $pins $clock_pin($cell)]] what where
    dict set clocked_by $name [expr {$what eq "gate" ? "behind $where" : "from the $what $where"}]
    switch $what {
        gate { dict incr gated $unit }
        port {}
        logic { lappend logic_clocked "$name from $where" }
        default { lappend problems "$name is clocked from $what $where" }
    }
}
if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 9] { puts "  $problem" }
    stop "[llength $problems] flops with a clock that cannot be traced"
}
set total [tcl::mathop::+ 0 {*}[dict values $flops]]
if {$total == 0} { stop "no flops in $netlist" }

puts [format "%-14s %6s %6s %7s" unit flops gated share]
foreach unit [lsort [dict keys $flops]] {
    set count [dict get $flops $unit]
    puts [format "%-14s %6d %6d %6.1f%%" $unit $count [dict get $gated $unit] \
        [expr {100.0 * [dict get $gated $unit] / $count}]]
}
set all_gated [tcl::mathop::+ 0 {*}[dict values $gated]]
set share [expr {100.0 * $all_gated / $total}]
puts [format "%-14s %6d %6d %6.1f%%" all $total $all_gated $share]
puts "spare flops left out: $spare_flops"
set used_flops {}
dict for {name what} [netlist_pool_in_use $spares] {
    if {$what ne "flop"} continue
    lappend used_flops "$name [expr {[dict exists $clocked_by $name] ? [dict get $clocked_by $name] : "unclocked"}]"
}
puts "spare flops put to use and counted: [expr {[llength $used_flops] ? [join $used_flops {, }] : "none"}]"
foreach line [lrange $logic_clocked 0 9] { puts "  clocked by logic: $line" }

set ok [expr {$share >= $least_percent}]
puts [format "%s gated_share  %.1f%% of %d flops behind a clock gate, at least %s%% required" \
    [expr {$ok ? "PASS" : "FAIL"}] $share $total $least_percent]
puts "gated flops: [expr {$ok ? "passed" : "failed"}]"
exit [expr {!$ok}]
