source [file join [file dirname [info script]] load.tcl]
read_views
read_libraries {slow fast}
read_db $results/5_final.odb
read_spef $results/5_final.spef

# TIMING
# One mode at the slow and the fast corner, over the extracted parasitics.
set mode $::env(PAIR_MODE)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set failures {}
foreach corner {slow fast} {
    set stem $reports/timing_${mode}_$corner
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap} -digits 3 > $stem.setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $stem.hold.txt
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
    if {$setup < 0} { lappend failures [format "setup misses by %.3f ns at %s" $setup $corner] }
    if {$hold < 0} { lappend failures [format "hold misses by %.3f ns at %s" $hold $corner] }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$mode.txt
if {[file size $reports/electrical_$mode.txt] > 0} {
    lappend failures "slew, capacitance or fanout limits broken, see electrical_$mode.txt"
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} { lappend failures "unconstrained endpoints: [string trim $unconstrained]" }

if {[llength $failures] > 0} {
    foreach failure $failures { puts "CHECK FAILED: $mode: $failure" }
    error "timing checks of $mode: [llength $failures] failed"
}
set channel [open $results/timing_$mode.checked w]
puts $channel "timing of $mode passed"
close $channel
