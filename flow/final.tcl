source [file join [file dirname [info script]] load.tcl]
load_stage 5_3_eco {slow fast}

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b) beside some neighbours.
filler_placement $fill_cells
global_connect
flow_hook fill

# METAL FILL
source [file join [file dirname [info script]] fill.tcl]

# CHECKS AND REPORTS
# The final database and DEF are written before any extraction, which would drop the router's patches.
set failures {}
proc router_markers {report} {
    set channel [open $report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $markers
}
if {![file exists $reports/route_drc.rpt]} {
    lappend failures "no report of the detailed route"
} elseif {[set markers [router_markers $reports/route_drc.rpt]] > 0} {
    lappend failures "$markers routing violations, see route_drc.rpt"
}

# The ECO's own report says how many nets it rerouted, and the router's report must then exist.
set channel [open $reports/eco.txt]
set found [regexp -line {^nets rerouted: (\d+)$} [read $channel] -> rerouted]
close $channel
if {!$found} {
    lappend failures "eco.txt gives no count of rerouted nets"
} elseif {$rerouted > 0 && ![file exists $reports/eco_drc.rpt]} {
    lappend failures "the ECO rerouted $rerouted nets and left no router report"
} elseif {$rerouted > 0 && [set markers [router_markers $reports/eco_drc.rpt]] > 0} {
    lappend failures "$markers routing violations after the ECO, see eco_drc.rpt"
}
with_output_to_variable text { check_placement -verbose -report_file_name $reports/final_placement.rpt }
if {[regexp -nocase {violation|error} $text]} { lappend failures "placement: see final_placement.rpt" }
set antennas [check_antennas -report_file $reports/final_antennas.txt]
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
save_stage 6_final
write_verilog $results/6_final.v

read_constraints_after_tree [list extract_for_timing $results/6_final.spef]
write_timing_summary $reports/route_timing.txt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/route_hold_paths.txt
if {[llength $failures] > 0} {
    foreach failure $failures { puts "FINAL CHECK FAILED: $failure" }
    error "final: [llength $failures] checks failed"
}
