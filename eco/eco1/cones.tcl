# Fan-in cones of the changed registers and clock gate enables in the patched netlist, written as a Tcl file
# of cells, sources and endpoints for the ECO to copy into the released layout.
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_verilog $::env(ECO_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# ENDPOINTS
set endpoints {}
foreach {pattern pin} $eco_endpoints {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lappend endpoints [$inst findITerm $pin]
        incr found
    }
    if {$found == 0} { error "cones: $pattern matches no cell of the patched netlist" }
}

# CONES
# Each cone is walked back to register, clock gate and macro outputs, ports and tie cells, whose nets the
# released layout already has. Tie cells are copied with the cone.
set cells {}
set sources {}
set visited {}
set queue [lmap iterm $endpoints { $iterm getNet }]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]
    if {[llength $ports] == 1 && [llength $drivers] == 0} {
        dict set sources [$net getName] [list port [[lindex $ports 0] getName]]
        continue
    }
    if {[llength $drivers] != 1 || [llength $ports] != 0} {
        error "cones: net [$net getName] has [llength $drivers] cell drivers and [llength $ports] input ports"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[cone_boundary $master]} {
        dict set sources [$net getName] [list pin [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
    }
    dict set cells [$inst getName] [list $master $pins]
}

# CONE FILE
set channel [open $::env(ECO_CONES) w]
puts $channel "# written by eco/eco1/cones.tcl from $::env(ECO_NETLIST)"
foreach {name cell} $cells {
    puts $channel [list cell $name {*}$cell]
}
foreach {net source} $sources {
    puts $channel [list source $net {*}$source]
}
foreach iterm $endpoints {
    puts $channel [list endpoint [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}
close $channel
puts [format "cones: %d endpoints, %d cells, %d source nets" [llength $endpoints] [dict size $cells] [dict size $sources]]
set counts {}
foreach {name cell} $cells { dict incr counts [lindex $cell 0] }
foreach master [lsort [dict keys $counts]] { puts [format "  %-24s %4d" $master [dict get $counts $master]] }
