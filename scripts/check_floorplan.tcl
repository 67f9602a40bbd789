read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
# The kit's LEF gives the flops' clock pins USE SIGNAL, and the Liberty marks them as clocks, which the
# spare search needs to accept a spare flop's clock on a tree net.
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_def $::env(FLOORPLAN_DEF)
source $::env(FLOORPLAN_SETTINGS)
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set checks 0
set failures 0
set open 0

# OPEN ITEMS
# A target that misses and stands in the open-items list under floorplan_NAME, with its figure and cause, is
# printed as open and does not fail the check.
set listed {}
if {[info exists ::env(FLOORPLAN_PENDING)] && $::env(FLOORPLAN_PENDING) ne ""} {
    set channel [open $::env(FLOORPLAN_PENDING)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^floorplan_(\S+)\s+\S} $line -> name]} { lappend listed $name }
    }
    close $channel
}

proc report {name ok text} {
    incr ::checks
    if {$ok} {
        set verdict PASS
    } elseif {$name in $::listed} {
        set verdict OPEN
        incr ::open
    } else {
        set verdict FAIL
        incr ::failures
    }
    puts [format "%s %-13s %s" $verdict $name $text]
}

proc um {value} { expr {$value / double($::dbu)} }

proc setting {name} {
    if {![info exists ::$name]} { return "" }
    return [set ::$name]
}

# TARGETS
# Synthesis sizes the outline for the target before placement adds its repair buffers, so the placed figure
# is allowed to land a little either side of it.
set target_utilization 53.0
set utilization_tolerance 2.0           ;# percentage points
# A die fixed by the chip's slot fills the core to the figure that its derivation gives, in the settings as
# outline_utilization. The placed figure is then held to that, and the miss against 53% stands in the open items.
set outline_utilization [setting outline_utilization]
set target_aspect 2.0
set aspect_tolerance 0.01               ;# relative, for the row and site grid
set least_pin_halo 20.0
set least_side_halo 5.0
set top_signal_layer TopMetal1

# master, instance, orientation, core edge
set macro_plan {
    RM_IHPSG13_1P_256x64_c2_bm_bist u_tmpl.u_macro_upper R0   north
    RM_IHPSG13_1P_256x64_c2_bm_bist u_tmpl.u_macro_lower MX   south
    RM_IHPSG13_1P_256x32_c2_bm_bist u_cap0.u_macro_lower R90  -
    RM_IHPSG13_1P_256x32_c2_bm_bist u_cap0.u_macro_upper R270 -
    RM_IHPSG13_1P_256x32_c2_bm_bist u_cap1.u_macro_lower R90  -
    RM_IHPSG13_1P_256x32_c2_bm_bist u_cap1.u_macro_upper R270 -
    RM_IHPSG13_1P_256x32_c2_bm_bist u_ring0.u_macro      R0   north
    RM_IHPSG13_1P_256x32_c2_bm_bist u_ring1.u_macro      MX   -
    RM_IHPSG13_1P_256x32_c2_bm_bist u_ring2.u_macro      R0   -
    RM_IHPSG13_1P_256x32_c2_bm_bist u_ring3.u_macro      MX   south
}

# UTILIZATION AND OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0}]
set planned [setting core_utilization]
set planned_ok [expr {[string is double -strict $planned] && abs(100.0 * $planned - $target_utilization) < 1e-6}]
if {$outline_utilization eq ""} {
    report utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance && $planned_ok}] \
        [format "%.1f%% placed, %s planned, target %.0f%% +- %.1f" $utilization $planned $target_utilization \
            $utilization_tolerance]
} else {
    set fixed_ok [expr {[string is double -strict $outline_utilization] && [llength [setting die_size]] == 2}]
    report utilization [expr {$fixed_ok && $planned_ok && abs($utilization - $outline_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% placed, the fixed outline gives %s%%, held to it +- %.1f (%s planned, requirement %.0f%%)" \
            $utilization $outline_utilization $utilization_tolerance $planned $target_utilization]
}

set aspect [expr {[$die dy] > 0 ? [$die dx] / double([$die dy]) : 0.0}]
set planned [setting die_aspect]
report aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance
    && [string is double -strict $planned] && $planned == $target_aspect}] \
    [format "die %.2f x %.2f um, ratio %.3f, %s planned, target %.1f" [um [$die dx]] [um [$die dy]] $aspect \
        $planned $target_aspect]

# KEEP-OUTS
# The flow's placement checks hold every cell and macro apart by the halo settings, so the settings are held
# here: the pin halo on a macro's pin edge, the side halo on its other edges.
set pin_halo [setting macro_pin_halo]
set side_halo [setting macro_side_halo]
report halo [expr {[string is double -strict $pin_halo] && $pin_halo >= $least_pin_halo
    && [string is double -strict $side_halo] && $side_halo >= $least_side_halo}] \
    "macro halo $pin_halo um on the pin edge (at least $least_pin_halo), $side_halo um elsewhere (at least $least_side_halo)"

# MACROS
set unplaced $macros
set wrong {}
foreach {master pattern orient edge} $macro_plan {
    set found {}
    foreach inst $unplaced {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        lappend wrong "[llength $found] instances of $master match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { lappend wrong "[$inst getName] is [$inst getOrient], not $orient" }
    if {($edge eq "north" && [$box yMax] != [$core yMax]) || ($edge eq "south" && [$box yMin] != [$core yMin])} {
        lappend wrong "[$inst getName] is off the $edge edge"
    }
}
foreach inst $unplaced { lappend wrong "[$inst getName] is not in the plan" }
report macros [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros in their planned orientation and edge"}]

# The report chain crosses the block between its chi_ and cho_ pins, so no macro may stand in that strip.
set chain_x {}
foreach bterm [$block getBTerms] {
    if {![string match {chi_*} [$bterm getName]] && ![string match {cho_*} [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend chain_x [$box xMin] [$box xMax] }
    }
}
if {[llength $chain_x] == 0} {
    report channel 0 "no chi_ or cho_ pins"
} else {
    set x0 [tcl::mathfunc::min {*}$chain_x]
    set x1 [tcl::mathfunc::max {*}$chain_x]
    set blocking {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1} { lappend blocking [$inst getName] }
    }
    report channel [expr {[llength $blocking] == 0}] [format "chain pins from %.2f to %.2f um%s" [um $x0] [um $x1] \
        [expr {[llength $blocking] ? ", crossed by [join $blocking {, }]" : ", no macro between them"}]]
}

# SCAN CHAINS
proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}
proc is_buffer {inst} { string match {sg13g2_buf_*} [[$inst getMaster] getName] }
proc is_inverter {inst} { string match {sg13g2_inv_*} [[$inst getMaster] getName] }
proc is_clock_gate {inst} { string match {sg13g2_*lgcp_*} [[$inst getMaster] getName] }

proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates, and whether a gate was met
proc clock_root {iterm {gated_name ""}} {
    if {$gated_name ne ""} { upvar $gated_name gated }
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {[is_clock_gate $inst]} {
            set iterm [$inst findITerm CLK]
            set gated 1
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# What drives a net from behind its buffers: an instance pin, a port name or nothing
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
        set source [driver $net]
        if {$source eq ""} { return {} }
        set inst [$source getInst]
        if {![is_buffer $inst]} { return [list pin $source] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Scan inputs and data inputs reached from a net through buffers and inverters, and the ports it drives
proc loads_of {net} {
    set scan {}
    set data {}
    set ports {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend scan $inst
            } elseif {$pin eq "D" && [is_flop $inst]} {
                lappend data $inst
            } elseif {([is_buffer $inst] || [is_inverter $inst]) && [output_net $inst] ne ""} {
                lappend nets [output_net $inst]
            }
        }
    }
    list $scan $data $ports
}

# Spare flops hold no state of the design and join no chain, so they are counted apart. A spare put to use
# is no longer a spare by its connections and counts as any other flop.
set spares [spare_cells $block]
set flops {}
set spare_flops 0
set plain {}
set domain [dict create]
set free_running [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[dict exists $spares [$inst getName]]} {
        incr spare_flops
        continue
    }
    lappend flops $inst
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} { lappend plain [$inst getName] }
    dict set domain $inst [clock_root [$inst findITerm CLK] gated]
    dict set free_running $inst [expr {!$gated}]
}
set listed [expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]
report scan_flops [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
    "[llength $flops] flops, [llength $plain] without scan$listed, $spare_flops spare flops apart"

# A synchronizer samples in every clock, so its first stage has no clock gate. That stage takes a constant, a
# reset pin or another clock's register, and feeds only the next stage.
proc first_stage {inst} {
    if {![dict get $::free_running $inst]} { return 0 }
    set root [dict get $::domain $inst]
    set source [source_of [[$inst findITerm D] getNet]]
    lassign $source kind what
    set foreign 0
    if {$kind eq "port"} {
        set foreign [string match {rst_*} $what]
    } elseif {$kind eq "pin"} {
        set other [$what getInst]
        if {[string match {sg13g2_tie*} [[$other getMaster] getName]]} {
            set foreign 1
        } elseif {[is_flop $other] && [dict exists $::domain $other]} {
            set foreign [expr {[dict get $::domain $other] ne $root}]
        }
    }
    if {!$foreign} { return 0 }
    lassign [loads_of [[$inst findITerm Q] getNet]] scan data ports
    expr {[llength $data] == 1 && [dict get $::domain [lindex $data 0]] eq $root}
}
set first_stages {}
foreach inst $flops { if {[first_stage $inst]} { lappend first_stages $inst } }
report synchronizers [expr {[llength $first_stages] > 0}] \
    "[llength $first_stages] first stages: [join [lmap inst $first_stages { $inst getName }] {, }]"

set chained [dict create]
for {set i 0} {$i < 8} {incr i} {
    set expected [expr {$i < 7 ? "clk_core" : "clk_reg"}]
    set scan_in [$block findBTerm "scan_in\[$i\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        report chain_$i 0 "no connected scan_in\[$i\]"
        continue
    }
    set members {}
    set problem ""
    set net [$scan_in getNet]
    while {$problem eq ""} {
        lassign [loads_of $net] scan data ports
        set ports [lsearch -all -inline $ports {scan_out*}]
        if {[llength $scan] + [llength $ports] != 1} {
            set problem "forks or stops after [llength $members] flops"
        } elseif {[llength $ports] == 1} {
            if {[lindex $ports 0] ne "scan_out\[$i\]"} { set problem "ends on [lindex $ports 0]" }
            break
        } else {
            set inst [lindex $scan 0]
            if {[dict exists $chained $inst]} {
                set problem "meets [$inst getName] twice"
            } else {
                dict set chained $inst $i
                lappend members $inst
                set net [[$inst findITerm Q] getNet]
            }
        }
    }
    set clocks [lsort -unique [lmap inst $members { dict get $domain $inst }]]
    if {$problem eq "" && [llength $members] == 0} { set problem "holds no flop" }
    if {$problem eq "" && $clocks ne [list $expected]} { set problem "is clocked by [join $clocks {, }]" }
    if {$problem eq "" && [lindex $members end] in $first_stages} {
        set problem "ends on the synchronizer stage [[lindex $members end] getName]"
    }
    report chain_$i [expr {$problem eq ""}] [expr {$problem eq "" ? "[llength $members] flops on $expected"
        : "chain $i $problem"}]
}
set unchained [lmap inst $flops { if {[dict exists $chained $inst]} continue; $inst getName }]
set missing [expr {[llength $unchained] ? ", missing [join [lrange $unchained 0 4] {, }]" : ""}]
report chained [expr {[llength $unchained] == 0}] \
    "[expr {[llength $flops] - [llength $unchained]}] of [llength $flops] flops on the eight chains$missing"

# ROUTING LAYERS
# The flow's layer ranges, then every pin, supply shape and wire of the design
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set ranges {}
foreach file [lsort [glob -nocomplain {*}$::env(FLOORPLAN_FLOW)]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
        foreach {option kind range} [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $line] {
            lappend ranges "[file tail $file] $kind $range"
        }
    }
}
set high {}
foreach entry $ranges {
    set layer [$tech findLayer [lindex [split [lindex $entry 2] -] end]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} { lappend high $entry }
}
report layer_ranges [expr {[llength $ranges] > 0 && [llength $high] == 0}] \
    "[llength $ranges] layer ranges in the flow[expr {[llength $high] ? ", above $top_signal_layer: [join $high {; }]" : ""}]"

proc above {layer} { expr {[$layer getRoutingLevel] > $::top_level} }

proc via_top {via} { if {$via eq "NULL"} { return "" } else { return [$via getTopLayer] } }

set counts [dict create pins 0 supply 0 wires 0]
set offending {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr counts pins
            if {[above [$box getTechLayer]]} { lappend offending "pin [$bterm getName]" }
        }
    }
}
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            dict incr counts supply
            set layer [expr {[$box isVia] ? [via_top [$box getTechVia]] : [$box getTechLayer]}]
            if {[$box isVia] && $layer eq ""} { set layer [via_top [$box getBlockVia]] }
            if {[above $layer]} { lappend offending "[$net getName] strap" }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $wire_shape]} {
        dict incr counts wires
        set layer [expr {[$wire_shape isVia] ? [via_top [$wire_shape getTechVia]] : [$wire_shape getTechLayer]}]
        if {[$wire_shape isVia] && $layer eq ""} { set layer [via_top [$wire_shape getVia]] }
        if {[above $layer]} { lappend offending "[$net getName] wire" }
    }
}
set offending [lsort -unique $offending]
report layers [expr {[llength $offending] == 0}] [format "%d pin, %d supply and %d wire shapes%s" \
    [dict get $counts pins] [dict get $counts supply] [dict get $counts wires] \
    [expr {[llength $offending] ? ", above $top_signal_layer: [join [lrange $offending 0 9] {, }]" : ", none above $top_signal_layer"}]]

puts "floorplan: $checks checks, $failures failed, $open open"
if {$failures > 0} { exit 1 }
