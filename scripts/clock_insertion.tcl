set flow [file join [file dirname [info script]] .. flow]
source [file join $flow load.tcl]
source [file join $flow clock_latency.tcl]
source [file join [file dirname [info script]] spares.tcl]

# LIMITS
set window {1.9 2.7}                    ;# every register and SRAM clock pin of clk_core, slow corner
set skew_limit 0.6
set register_aim 2.45
set register_spread_aim 0.25
set sram_aim {2.0 2.2}
set max_capacitance_scale 1.12          ;# maximum RC against the nominal extraction rules

# Copies a SPEF file with every capacitance, to ground and between nets, scaled by factor.
proc scale_spef_capacitance {from to factor} {
    set in [open $from]
    set out [open $to w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
            set line "*D_NET $net [expr {$total * $factor}]"
        } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
        } elseif {$section eq "CAP" && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
            set line "$head[expr {$value * $factor}]"
        }
        puts $out $line
    }
    close $in
    close $out
}

# ROUTED LAYOUT AT THE SLOW CORNER
# The slow corner takes the slow libraries and the maximum RC, which is the nominal extraction with every
# capacitance raised by 12%.
read_corner_libraries slow
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/clock_insertion_nominal.spef
scale_spef_capacitance $reports/clock_insertion_nominal.spef $reports/clock_insertion.spef $max_capacitance_scale
read_spef $reports/clock_insertion.spef

# A test case may change the tree after extraction, so that the wires stay sound.
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} { source $::env(CLOCK_CASE) }

# LATENCIES
set latencies [clock_latencies clk_core default]
set registers [dict get $latencies registers]
set srams [dict get $latencies macros]
if {[dict size $registers] == 0 || [dict size $srams] == 0} {
    error "clock insertion: found [dict size $registers] register and [dict size $srams] SRAM clock pins on clk_core"
}
lassign [latency_summary $registers] register_count register_mean register_min register_max

# Every macro of the layout must be found as a sink, so that one left off the tree is not passed by omission.
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
lassign [latency_summary $srams] sram_count sram_mean sram_min sram_max
set all [dict merge $registers $srams]
lassign [latency_summary $all] count mean low high
set skew [expr {$high - $low}]

# Spare flops are clocked from the tree's leaves, so they are sinks like any register.
set block [ord::get_db_block]
set spares [spare_cells $block]
set spare_sinks 0
foreach pin [dict keys $registers] {
    if {[dict exists $spares [regsub {/[^/]+$} $pin {}]]} { incr spare_sinks }
}

# A spare flop put to use may have its clock joined to a distant leaf, so each one is shown with its latency
# and the length of that join, and it must be a sink of clk_core.
set used_sinks {}
set failures {}
dict for {name kind} [pool_cells_in_use $block $spares] {
    if {$kind ne "flop"} continue
    set inst [$block findInst $name]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [clock_input $iterm]} { set clock_pin $iterm }
    }
    set pin $name/[expr {$clock_pin eq "" ? "?" : [[$clock_pin getMTerm] getName]}]
    if {![dict exists $registers $pin]} {
        lappend failures "$pin, a spare flop put to use, is no clock pin of clk_core"
        continue
    }
    set net [$clock_pin getNet]
    set join ""
    lassign [$clock_pin getAvgXY] - x y
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] - driver_x driver_y
        set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDefUnits])}]
        set join [format "%.1f um from %s" $length [[$iterm getInst] getName]]
    }
    lappend used_sinks [format "  %-28s %.3f ns, on %s, %s" $pin [dict get $registers $pin] [$net getName] $join]
}

dict for {pin latency} $all {
    if {$latency < [lindex $window 0] || $latency > [lindex $window 1]} {
        lappend failures [format "%s at %.3f ns, outside %.1f to %.1f ns" $pin $latency {*}$window]
    }
}
if {[dict size $srams] != $macro_count} {
    lappend failures "[dict size $srams] SRAM clock pins on clk_core, for $macro_count macros in the layout"
}
if {$skew > $skew_limit} { lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit] }

# REPORT
set lines {}
lappend lines [format "clk_core at the slow corner with maximum RC, %d register and %d SRAM clock pins" \
    $register_count $sram_count]
lappend lines [format "spares     %d of the register clock pins are of spare flops" $spare_sinks]
lappend lines [format "in use     %d of the register clock pins are of spare flops put to use" [llength $used_sinks]]
lappend lines {*}$used_sinks
lappend lines [format "insertion  %.3f to %.3f ns  (limit %.1f to %.1f ns)" $low $high {*}$window]
lappend lines [format "skew       %.3f ns  (limit %.1f ns)" $skew $skew_limit]
lappend lines [format "registers  mean %.3f ns, spread %.3f ns  (aim %.2f ns, spread at most %.2f ns)" \
    $register_mean [expr {$register_max - $register_min}] $register_aim $register_spread_aim]
lappend lines [format "SRAMs      %.3f to %.3f ns  (aim %.1f to %.1f ns)" $sram_min $sram_max {*}$sram_aim]
dict for {pin latency} $srams { lappend lines [format "  %-28s %.3f ns" $pin $latency] }
foreach failure [lrange $failures 0 19] { lappend lines "FAILED: $failure" }
if {[llength $failures] > 20} { lappend lines "FAILED: [expr {[llength $failures] - 20}] more" }
set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures] > 0} { error "clock insertion: [llength $failures] failures" }
puts "clock insertion: passed"
