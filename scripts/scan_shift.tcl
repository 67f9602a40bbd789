set usage "usage: tclsh scan_shift.tcl -netlist FILE -folder DIR -liberty {FILE ...} ?-break CHAIN? ?-timeout SECONDS?"
if {[llength $argv] % 2 != 0} {
    puts $usage
    exit 2
}
set options [dict merge {-netlist "" -folder "" -liberty "" -break "" -timeout 600} $argv]
foreach {key value} $options { set [string range $key 1 end] $value }
if {$netlist eq "" || $folder eq "" || [llength $liberty] == 0} {
    puts $usage
    exit 2
}
set chains 8
set failures 0

proc stop {text} {
    puts "FAIL scan_shift  $text"
    puts "scan shift: could not be run"
    exit 1
}

proc report {name ok text} {
    if {!$ok} { incr ::failures }
    puts [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

if {![info exists env(SCAN_SIM)] || [string trim $env(SCAN_SIM)] eq ""} { stop "SCAN_SIM names no simulator" }
if {![info exists env(PDK_ROOT)]} { stop "PDK_ROOT is not set" }
source [file join [file dirname [info script]] netlist.tcl]
read_liberty_cells $liberty
file mkdir $folder

proc scan_input {cell} {
    if {[info exists ::test_pin($cell,test_scan_in)]} { return $::test_pin($cell,test_scan_in) }
    return ""
}

# CHAIN TRACE
# From each scan_in port forward through buffers and inverters to the scan input of the next flop, from
# that flop's output to the next, and so on until a scan_out port.
proc scan_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[string match {scan_out\[*} $net] && [port_of $net] eq "output"} { lappend found [list port $net $inverted] }
        if {[info exists ::alias_loads($net)]} {
            foreach other $::alias_loads($net) { lappend queue [list $other $inverted] }
        }
        if {![info exists ::loads($net)]} continue
        foreach load $::loads($net) {
            lassign $load instance pin
            lassign $instance name cell pins
            if {[info exists ::passes($cell)]} {
                lassign $::passes($cell) output input flips
                if {$pin eq $input && [dict exists $pins $output]} {
                    lappend queue [list [dict get $pins $output] [expr {$inverted ^ $flips}]]
                }
            } elseif {$pin eq [scan_input $cell]} {
                lappend found [list flop $instance $inverted]
            }
        }
    }
    return $found
}

proc trace_chains {} {
    set ::traced {}
    set ::on_chain [dict create]
    set ::chain_members [dict create]
    for {set i 0} {$i < $::chains} {incr i} {
        set net "scan_in\[$i\]"
        if {[port_of $net] ne "input"} { stop "$::netlist has no input scan_in\[$i\]" }
        set members {}
        set inverted 0
        while {1} {
            set next [scan_successors $net]
            set where [expr {[llength $members] ? "after [lindex $members end]" : "at scan_in\[$i\]"}]
            if {[llength $next] == 0} { stop "chain $i ends $where, reaching no scan input or scan output" }
            if {[llength $next] > 1} { stop "chain $i forks $where" }
            lassign [lindex $next 0] what target flips
            set inverted [expr {$inverted ^ $flips}]
            if {$what eq "port"} {
                if {$target ne "scan_out\[$i\]"} { stop "chain $i ends on $target" }
                break
            }
            lassign $target name cell pins
            if {[llength $members] > [llength $::instances]} { stop "chain $i runs in a loop" }
            lappend members $name
            dict set ::on_chain $name $i
            set output [expr {[info exists ::test_pin($cell,test_scan_out)] ? $::test_pin($cell,test_scan_out) : "Q"}]
            if {![dict exists $pins $output]} { stop "$name has no $output connection" }
            set net [dict get $pins $output]
        }
        if {[llength $members] == 0} { stop "chain $i holds no flop" }
        lappend ::traced [list $i [llength $members] $inverted [lindex $members 0] [lindex $members end]]
        dict set ::chain_members $i $members
    }
}

# TEST MODE
# A copy of the netlist in which the middle flop of one chain has its scan enable tied low, so that it takes
# its functional input while the others shift. The trace still finds that chain whole, and the simulation
# must fail on it.
set simulated $netlist
if {$break ne ""} {
    if {![string is integer -strict $break] || $break < 0 || $break >= $chains} { stop "no chain $break to break" }
    read_flat_netlist $netlist
    trace_chains
    lassign [lindex $traced $break] - length
    set net "scan_in\[$break\]"
    for {set k 0} {$k <= $length / 2} {incr k} {
        lassign [lindex [scan_successors $net] 0] - instance
        lassign $instance target cell pins
        set net [dict get $pins Q]
    }
    if {![info exists test_pin($cell,test_scan_enable)]} { stop "$cell has no scan enable in Liberty" }
    set enable $test_pin($cell,test_scan_enable)
    set pieces {}
    set replaced 0
    foreach piece [split [read_file $netlist] ";"] {
        set head [string trimleft $piece]
        if {[regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $head -> cell name]
                && [net_name $name] eq $target} {
            incr replaced [regsub [format {\.%s\s*\([^()]*\)} $enable] $piece ".${enable}(1'b0)" piece]
        }
        lappend pieces $piece
    }
    if {$replaced != 1} { stop "could not tie the scan enable of $target" }
    set simulated [file join $folder broken_chain_$break.v]
    set channel [open $simulated w]
    puts -nonewline $channel [join $pieces ";"]
    close $channel
    puts "test mode: chain $break broken at $target, in $simulated"
    unset -nocomplain driver loads alias alias_loads unknown_on
}

read_flat_netlist $simulated
trace_chains

# FLOPS OFF THE CHAINS
# Every flop but a spare must lie on a chain. A spare flop put to use reads or drives a signal, so it is no
# longer a spare by its connections and must be stitched in like any other.
set spares [netlist_spares]
set flops 0
set spare_flops 0
set unchained {}
foreach instance $instances {
    lassign $instance name cell
    if {![info exists kind($cell)] || $kind($cell) ne "flop"} continue
    if {[dict exists $spares $name] && ![dict exists $on_chain $name]} {
        incr spare_flops
        continue
    }
    incr flops
    if {![dict exists $on_chain $name]} { lappend unchained $name }
}

# SIMULATION
# Four states from an unknown start, with the kit's cell and memory models and no timing.
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set models [list [file join $kit sg13g2_stdcell verilog sg13g2_udp.v] \
    [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v] \
    [file join $kit sg13g2_sram verilog RM_IHPSG13_1P_core_behavioral_bm_bist.v]]
set cells [dict create]
foreach instance $instances { dict set cells [lindex $instance 1] 1 }
foreach cell [lsort [dict keys $cells]] {
    set model [file join $kit sg13g2_sram verilog $cell.v]
    if {[file exists $model]} { lappend models $model }
}
foreach model $models {
    if {![file readable $model]} { stop "no model $model" }
}
set list_file [file join $folder files.f]
set channel [open $list_file w]
puts $channel "+define+FUNCTIONAL"
foreach file [concat $models [list $simulated [file join [file dirname [info script]] scan_shift_tb.sv]]] {
    puts $channel [file normalize $file]
}
close $channel

set plusargs {}
foreach chain $traced {
    lassign $chain i length inverted
    lappend plusargs +length$i=$length +inverted$i=$inverted
}
set log_file [file join $folder scan_shift.log]
set command [concat timeout $timeout $env(SCAN_SIM) -f $list_file --top scan_shift_tb $plusargs]
set status [catch {exec -ignorestderr {*}$command >& $log_file} message]
if {$status != 0 && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
    stop "the simulation ran past $timeout s (log $log_file)"
}
set lines [split [read_file $log_file] "\n"]

# A spare flop put to use is shown with its place on its chain.
set used_flops {}
dict for {name what} [netlist_pool_in_use $spares] {
    if {$what ne "flop"} continue
    if {![dict exists $on_chain $name]} {
        lappend used_flops "$name on no chain"
        continue
    }
    set i [dict get $on_chain $name]
    lassign [lindex $traced $i] - length
    lappend used_flops "$name on chain $i, [expr {[lsearch -exact [dict get $chain_members $i] $name] + 1}] of $length"
}

# VERDICT
puts "spare flops put to use: [expr {[llength $used_flops] ? [join $used_flops {; }] : "none"}]"
set missing [expr {[llength $unchained] ? ", missing [join [lrange $unchained 0 4] {, }]" : ""}]
report chained [expr {$flops > 0 && [llength $unchained] == 0 && [dict size $on_chain] == $flops}] \
    "[dict size $on_chain] of $flops flops lie on the chains, $spare_flops spare flops apart$missing"
foreach chain $traced {
    lassign $chain i length inverted first last
    set line [lsearch -inline -regexp $lines "^CHAIN $i (PASS|FAIL) "]
    set shape [format "%4d flops%s, %s to %s" $length [expr {$inverted ? ", inverted" : ""}] $first $last]
    if {$line eq ""} {
        report chain_$i 0 "$shape: no result from the simulation"
    } else {
        report chain_$i [string match "CHAIN $i PASS *" $line] "$shape: [join [lrange $line 5 end]]"
    }
}
if {$status != 0 || [lsearch -exact $lines "SCAN PASS"] < 0} {
    report simulation 0 "ended without SCAN PASS (log $log_file)"
}
puts "scan shift: $chains chains, $failures failed"
exit [expr {$failures > 0}]
