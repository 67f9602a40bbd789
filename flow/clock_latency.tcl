# CLOCK LATENCY
# The latency of a register or macro clock pin is taken midway between its early and late rising arrival at
# one corner, so the 5% derates cancel and the figure is the tree's own delay.
proc clock_pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock latency: no rising arrival at [get_full_name $pin] in corner $corner"
    }
    expr {($early + $late) / 2.0}
}

# Returns {registers {pin latency ...} macros {pin latency ...}} for the clock pins of one clock.
proc clock_latencies {clock corner} {
    set found [dict create registers {} macros {}]
    set block [ord::get_db_block]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
        dict set found $kind [get_full_name $pin] [clock_pin_latency $pin $corner]
    }
    return $found
}

proc latency_summary {latencies} {
    set values [dict values $latencies]
    if {[llength $values] == 0} { return {0 0.0 0.0 0.0} }
    set sum [tcl::mathop::+ {*}$values]
    list [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
