# Puts one spare flop of a final netlist to use: its D reads the D net of the first flop outside the spare
# pool, while its scan pins stay tied, so it is a functional flop on no chain.
lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts "usage: tclsh scan_unchained.tcl NETLIST OUT"
    exit 2
}
set channel [open $source]
set statements [split [read $channel] ";"]
close $channel

set instance {^\s*(sg13g2_sdfrbpq_\d+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$}
set logic ""
set spare ""
foreach statement $statements {
    if {![regexp $instance $statement -> cell name body]} continue
    if {[string match spare_*_flop* $name]} {
        if {$spare eq ""} { set spare $name }
    } elseif {$logic eq "" && [regexp {\.D\(([^()]*)\)} $body -> net]} {
        set logic $net
    }
}
if {$spare eq "" || $logic eq ""} {
    puts "case: no spare flop or no flop with a D net in $source"
    exit 1
}

set changed 0
set pieces {}
foreach statement $statements {
    if {[regexp $instance $statement -> cell name] && $name eq $spare} {
        incr changed [regsub {\.D\([^()]*\)} $statement ".D($logic)" statement]
    }
    lappend pieces $statement
}
if {$changed != 1} {
    puts "case: could not connect the D pin of $spare"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $pieces ";"]
close $channel
puts "case: $spare put to use, its D on [string trim $logic]"
