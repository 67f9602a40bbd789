# Every script that sources this file defines 'stop', which reports a reading failure and exits.

proc read_file {path} {
    if {[catch {open $path} channel]} { stop "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

# CELL KINDS
# Flops have an ff group, clock gates the integrated-cell attribute, tie cells a constant output, and a cell
# whose one output is its one input, inverted or not, passes a signal through. The ff group follows the pins,
# so pass cells are sorted out at the end.
proc read_liberty_cells {libraries} {
    foreach library $libraries {
        set cell ""
        set pin ""
        set test_pin ""
        foreach line [split [read_file $library] "\n"] {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
                set pin ""
                set test_pin ""
                set ::kind($cell) logic
                continue
            }
            if {$cell eq ""} continue
            if {[regexp {^\s*test_cell\s*\(} $line]} { set test_pin 1 }
            if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> group pin]} continue
            if {[regexp {^\s*ff\s*\(} $line]} { set ::kind($cell) flop }
            if {[regexp {^\s*latch\s*\(} $line] && $::kind($cell) ne "gate"} { set ::kind($cell) latch }
            if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} { set ::kind($cell) gate }
            if {$pin eq ""} continue
            if {[regexp {^\s*signal_type\s*:\s*"?(\w+)"?} $line -> type]} { set ::test_pin($cell,$type) $pin }
            if {$test_pin ne ""} continue
            if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
                set ::direction_of($cell,$pin) $direction
                if {![info exists ::pins_of($cell)] || $pin ni $::pins_of($cell)} { lappend ::pins_of($cell) $pin }
            }
            if {[regexp {^\s*function\s*:\s*"\s*[01]\s*"} $line]} { set ::tie_cell($cell) 1 }
            if {[regexp {^\s*clock\s*:\s*"?true"?} $line]} { set ::clock_pin($cell) $pin }
            if {[regexp {^\s*function\s*:\s*"\s*(!?)\s*\(?\s*(!?)\s*([A-Za-z_]\w*)\s*\)?\s*"} $line -> not1 not2 input]} {
                set ::passes($cell) [list $pin $input [expr {($not1 eq "!") != ($not2 eq "!")}]]
            }
        }
        if {$cell eq ""} { stop "no cell in $library" }
    }
    foreach cell [array names ::passes] {
        lassign $::passes($cell) output input
        if {$::kind($cell) ne "logic" || ![info exists ::direction_of($cell,$input)]
                || $::direction_of($cell,$input) ne "input" || $::direction_of($cell,$output) ne "output"} {
            unset ::passes($cell)
        }
    }
    foreach cell [array names ::kind] {
        if {$::kind($cell) eq "flop" && ![info exists ::clock_pin($cell)]} {
            stop "flop cell $cell has no clock pin in Liberty"
        }
    }
}

# FLAT NETLIST
# One module of cell instances, ports, wires and plain assigns. Escaped names lose their backslash and the
# space that ends them. Fills ::ports (name to direction), ::instances (name, cell, pin and net pairs),
# ::driver and ::loads by net, and ::alias (an assigned net to its source).
proc net_name {text} {
    set text [string trim $text]
    regsub {^\\(\S+)\s*} $text {\1} text
    return $text
}

proc read_flat_netlist {path} {
    set text [read_file $path]
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text
    set modules 0
    set ::ports [dict create]
    set ::instances {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        regsub {^endmodule\s*} $statement {} statement
        if {$statement eq ""} continue
        if {[regexp {^module\s} $statement]} {
            incr modules
            continue
        }
        if {[regexp {^(input|output|inout)\s*(\[[^]]*\])?\s*(.*)$} $statement -> direction range names]} {
            foreach name [split $names ","] { dict set ::ports [net_name $name] $direction }
            continue
        }
        if {[regexp {^wire\s} $statement]} continue
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            set ::alias([net_name $left]) [net_name $right]
            lappend ::alias_loads([net_name $right]) [net_name $left]
            continue
        }
        if {[regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell name body]} {
            set pins {}
            foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
                lappend pins $pin [net_name $net]
            }
            lappend ::instances [list [net_name $name] $cell $pins]
            continue
        }
        stop "unparsed statement in $path: [string range [regsub -all {\s+} $statement { }] 0 120]"
    }
    if {$modules != 1} { stop "$path holds $modules modules, and a flat netlist is needed" }

    foreach instance $::instances {
        lassign $instance name cell pins
        if {![info exists ::kind($cell)]} {
            foreach {pin net} $pins {
                foreach bit [connection_bits $net] { lappend ::unknown_on($bit) $name }
            }
            continue
        }
        foreach {pin net} $pins {
            if {![info exists ::direction_of($cell,$pin)]} { stop "$name has pin $pin, which $cell lacks in Liberty" }
            foreach bit [connection_bits $net] {
                if {$::direction_of($cell,$pin) eq "output"} {
                    set ::driver($bit) $instance
                } else {
                    lappend ::loads($bit) [list $instance $pin]
                }
            }
        }
    }
}

# The nets of a connection, one for each bit of a concatenation such as a macro's bus pin
proc connection_bits {net} {
    if {![regexp {^\{(.*)\}$} $net -> bits]} { return [list $net] }
    lmap bit [split $bits ,] { net_name $bit }
}

# The port that a net is, or a bit of, and its direction, or empty
proc port_of {net} {
    regsub {\[\d+\]$} $net {} base
    if {[dict exists $::ports $base]} { return [dict get $::ports $base] }
    return ""
}

# SPARE CELLS
# Found by their connections as in a layout: every input on a net driven by a tie cell, except a clock pin,
# which may be on any net, and no load on any output. A tie cell is a spare when all its loads are spares.
proc tie_net {net} {
    expr {[info exists ::driver($net)] && [info exists ::tie_cell([lindex $::driver($net) 1])]}
}

proc open_net {net} {
    expr {$net eq "" || (![info exists ::loads($net)] && ![info exists ::alias_loads($net)]
        && ![info exists ::unknown_on($net)] && [port_of $net] eq "")}
}

# Returns a dict from each spare's name to flop, gate or tie.
proc netlist_spares {} {
    set spares [dict create]
    set ties {}
    foreach instance $::instances {
        lassign $instance name cell pins
        if {![info exists ::pins_of($cell)]} continue
        if {[info exists ::tie_cell($cell)]} {
            lappend ties $instance
            continue
        }
        set inputs 0
        set spare 1
        foreach pin $::pins_of($cell) {
            set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
            set direction $::direction_of($cell,$pin)
            if {$direction eq "output" && ![open_net $net]} { set spare 0 }
            if {$direction ne "input" || ([info exists ::clock_pin($cell)] && $::clock_pin($cell) eq $pin)} continue
            incr inputs
            if {![tie_net $net]} { set spare 0 }
        }
        if {$spare && $inputs > 0} { dict set spares $name [expr {$::kind($cell) eq "flop" ? "flop" : "gate"}] }
    }
    foreach instance $ties {
        lassign $instance name cell pins
        set spare 1
        foreach {pin net} $pins {
            if {[port_of $net] ne "" || [info exists ::alias_loads($net)] || [info exists ::unknown_on($net)]} {
                set spare 0
            }
            if {![info exists ::loads($net)]} continue
            foreach load $::loads($net) {
                if {![dict exists $spares [lindex $load 0 0]]} { set spare 0 }
            }
        }
        if {$spare} { dict set spares $name tie }
    }
    return $spares
}

# POOL CELLS IN USE
# The pool's names only label the cells that are no longer spares by their connections, such as those that a
# metal-only change has put to use. Returns a dict from each such cell's name to flop, gate or tie.
proc netlist_pool_in_use {spares} {
    set used [dict create]
    foreach instance $::instances {
        lassign $instance name cell
        if {![regexp {^spare_\d+_[a-z]+\d+$} $name] || [dict exists $spares $name]} continue
        if {![info exists ::kind($cell)]} continue
        set kind [expr {$::kind($cell) eq "flop" ? "flop" : "gate"}]
        dict set used $name [expr {[info exists ::tie_cell($cell)] ? "tie" : $kind}]
    }
    return $used
}
