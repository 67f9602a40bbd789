set report $::env(WEAK_REPORT)
set path_count $::env(WEAK_PATHS)
set load_limit $::env(WEAK_LOAD)           ;# fF
set wire_limit $::env(WEAK_WIRE)           ;# um
set failures {}
set lines {}

proc write_report {} {
    foreach failure $::failures { lappend ::lines "FAILED: $failure" }
    set channel [open $::report w]
    puts $channel [join $::lines \n]
    close $channel
    puts [join $::lines \n]
    if {[llength $::failures] > 0} { error "weak drivers: [llength $::failures] failures" }
    puts "weak drivers: done"
}

# ROUTED LAYOUT AT THE SLOW CORNER
foreach file [list $::env(WEAK_DB) $::env(WEAK_SPEF) $::env(SDC_FUNC) {*}$::env(LIB_SLOW)] {
    if {![file isfile $file]} { lappend failures "no $file" }
}
if {[llength $failures] > 0} write_report
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_db $::env(WEAK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(WEAK_SPEF)
lappend lines "layout $::env(WEAK_DB)" "parasitics $::env(WEAK_SPEF)" \
    "the $path_count worst setup endpoints of the functional mode at the slow corner, size-1 drivers over\
$load_limit fF or $wire_limit um of wire" ""

# Drivers that the parasitics miss, which would read too light a load
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text \
        -> bare listed part]} {
    lappend failures "no count of drivers without parasitics"
    write_report
}
set unannotated [lmap name [split [string trim $listed] \n] { string trim $name }]

# STAGES
# A stage is a driver pin on the path with its cell delay: from the cell's input on the path, or from the
# clock pin for the launching register.
proc clock_arrival {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { return [get_property $pin arrival_max_rise] }
    }
    return ""
}

proc transition_of {pin arrival} {
    foreach edge {rise fall} {
        if {abs([get_property $pin arrival_max_$edge] - $arrival) < 1e-6} { return $edge }
    }
    return rise
}

set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 [expr {$path_count - 1}]]
if {[llength $paths] == 0} {
    lappend failures "no setup paths"
    write_report
}

set weak_stages 0
set weak_drivers {}
set stages 0
set small_stages 0
set header [format "  %-34s %-16s %8s %8s %8s %7s %7s" driver cell "delay ns" "slew ns" "load fF" "wire um" fanout]
set index 0
foreach path $paths {
    incr index
    set rows {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            set previous $arrival
            continue
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {$previous eq ""} { set previous [clock_arrival $inst] }
        if {$previous eq ""} {
            lappend failures "no input arrival for [get_full_name $pin]"
            continue
        }
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        incr stages
        if {![regexp {_1$} $master]} continue
        incr small_stages

        set name [get_full_name $pin]
        if {$name in $unannotated} { lappend failures "$name drives a net without parasitics" }
        set net [get_nets -of_objects $pin]
        set load [expr {[[sta::find_net [get_full_name $net]] capacitance [sta::cmd_scene] max] * 1e15}]
        set wire [[$block findNet [get_full_name $net]] getWire]
        if {$wire eq "NULL"} {
            lappend failures "[get_full_name $net] has no routed wire"
            continue
        }
        set length [expr {[$wire getLength] / double([$block getDefUnits])}]
        if {$load <= $load_limit && $length <= $wire_limit} continue

        set edge [transition_of $pin $arrival]
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        lappend rows [format "  %-34s %-16s %8.3f %8.3f %8.1f %7.0f %7d" $name $master $delay \
            [get_property $pin slew_max_$edge] $load $length $fanout]
        incr weak_stages
        dict incr weak_drivers $name
    }
    lappend lines [format "%2d  slack %+.3f ns  %s to %s" $index [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {[llength $rows] > 0} { lappend lines $header {*}$rows }
}
lappend lines "" "$stages stages on $index paths, $small_stages of them driven by size-1 cells" \
    "$weak_stages weak stages, [dict size $weak_drivers] drivers"
write_report
