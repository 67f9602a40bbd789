# Takes a spare flop that a change has put to use off its chain: the next flop's scan input goes back to the
# net that fed the used flop's scan input, which is tied low. The used flop keeps its function and the chain
# still shifts, one flop shorter.
lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts "usage: tclsh scan_used_unchained.tcl NETLIST OUT"
    exit 2
}
set channel [open $source]
set statements [split [read $channel] ";"]
close $channel

# CONNECTIONS
set instance {^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$}
set tie_nets {}
set scan_loads [dict create]
set buffers [dict create]
set flops {}
foreach statement $statements {
    if {![regexp $instance $statement -> cell name body]} continue
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] { dict set pins $pin $net }
    if {[string match sg13g2_tie* $cell]} {
        lappend tie_nets {*}[dict values $pins]
    } elseif {[string match sg13g2_sdfrbpq_* $cell]} {
        lappend flops [list $name $pins]
        if {[dict exists $pins SCD]} { dict lappend scan_loads [dict get $pins SCD] $name }
    } elseif {[string match sg13g2_buf_* $cell] && [dict exists $pins A] && [dict exists $pins X]} {
        dict lappend buffers [dict get $pins A] [dict get $pins X]
    }
}

# The used flop is a flop of the pool whose scan input is no longer tied. The next flop is the one whose scan
# input its Q reaches, directly or through buffers.
set used ""
foreach flop $flops {
    lassign $flop name pins
    if {![regexp {^spare_\d+_flop\d+$} $name] || ![dict exists $pins SCD] || ![dict exists $pins Q]} continue
    if {[dict get $pins SCD] ni $tie_nets} {
        set used $name
        set hop [dict get $pins SCD]
        set nets [list [dict get $pins Q]]
        break
    }
}
if {$used eq ""} {
    puts "case: no spare flop on a chain in $source"
    exit 1
}
set next ""
while {[llength $nets] > 0 && $next eq ""} {
    set nets [lassign $nets net]
    if {[dict exists $scan_loads $net]} {
        set next [lindex [dict get $scan_loads $net] 0]
        set next_net $net
    } elseif {[dict exists $buffers $net]} {
        lappend nets {*}[dict get $buffers $net]
    }
}
if {$next eq ""} {
    puts "case: no scan input reached from the Q of $used"
    exit 1
}

# COPY
set changed 0
set pieces {}
foreach statement $statements {
    if {[regexp $instance $statement -> cell name]} {
        if {$name eq $used} {
            incr changed [regsub {\.SCD\([^()]*\)} $statement ".SCD(1'b0)" statement]
        } elseif {$name eq $next} {
            incr changed [regsub {\.SCD\([^()]*\)} $statement [string map {\\ \\\\ & \\&} ".SCD($hop )"] statement]
        }
    }
    lappend pieces $statement
}
if {$changed != 2} {
    puts "case: could not reconnect the scan inputs of $used and $next"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $pieces ";"]
close $channel
puts "case: $used taken off its chain, [string trim $next] takes [string trim $hop] at its scan input"
