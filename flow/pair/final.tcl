source [file join [file dirname [info script]] load.tcl]
read_views
read_libraries {slow fast}
read_db $results/4_1_eco.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CHECKS
# Each check adds to the list of failures, and the run stops after all have run.
set failures {}

# the instances abut: u_ch0 directly on u_ch1, and each cho_ pin of u_ch0 on its chi_ twin of u_ch1, with no
# metal of the pair beyond the two pins
set upper [[$block findInst u_ch0] getBBox]
set lower [[$block findInst u_ch1] getBBox]
if {[$upper xMin] != [$lower xMin] || [$upper yMin] != [$lower yMax]} {
    lappend failures "u_ch0 does not sit directly on u_ch1"
}
set joined 0
foreach iterm [[$block findInst u_ch0] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match cho_* $name]} continue
    set twin [[$block findInst u_ch1] findITerm [string replace $name 0 2 chi]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$twin getNet] ne $net || [llength [$net getITerms]] != 2} {
        lappend failures "u_ch0/$name does not reach u_ch1 alone"
        continue
    }
    set a [$iterm getBBox]
    set b [$twin getBBox]
    set layers [lmap term [list $iterm $twin] {
        [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName
    }]
    if {[$a xMin] != [$b xMin] || [$a xMax] != [$b xMax] || [$a yMin] != [$b yMax]
        || [lindex $layers 0] ne [lindex $layers 1] || [lindex $layers 0] ne "Metal4"} {
        lappend failures "u_ch0/$name does not touch u_ch1/[string replace $name 0 2 chi] on Metal4"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set reach [$wire getBBox]
        if {[$reach yMin] < [$b yMin] || [$reach yMax] > [$a yMax] || [$reach xMin] < [$a xMin]
            || [$reach xMax] > [$a xMax]} {
            lappend failures "the link [$net getName] has metal beyond its two pins"
        }
    }
    incr joined
}
if {$joined != 35} { lappend failures "$joined links abut, not 35" }

# margins on all four sides
set die [$block getDieArea]
set margins [list west [expr {[$lower xMin] - [$die xMin]}] east [expr {[$die xMax] - [$lower xMax]}] \
    south [expr {[$lower yMin] - [$die yMin]}] north [expr {[$die yMax] - [$upper yMax]}]]
foreach {side gap} $margins {
    set least [expr {$side in {west east} ? $ring_band_x + [set margin_$side] : $ring_band_y + [set margin_$side]}]
    if {$gap < [dbu $least] - 1} { lappend failures [format "the %s margin is %.2f um, under %.2f" $side [microns $gap] $least] }
}

# legal placement, and no router markers left
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
    lappend failures "illegal placement: $message"
}
foreach report {route_drc.rpt eco_drc.rpt} {
    if {[file exists $reports/$report] && [file size $reports/$report] > 0} {
        set channel [open $reports/$report]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
        if {$markers > 0} { lappend failures "$markers router markers, see $report" }
    }
}

# The layout checks stop the run before extraction, which fails on an open.
if {[llength $failures] > 0} {
    foreach failure $failures { puts "CHECK FAILED: $failure" }
    error "final checks: [llength $failures] failed"
}

# METAL FILL
source [file join [file dirname [info script]] fill.tcl]

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_final.spef
save_stage 5_final
write_verilog $results/5_final.v

# clock feed: both macros' clock pins see the same arrival at every corner, counted without derates
read_spef $results/5_final.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set channel [open $reports/clock_feed.txt w]
foreach corner {slow fast} {
    foreach clock {clk_core clk_reg} {
        with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 4 }
        set skew ""
        foreach line [split $text \n] {
            if {[regexp {^\s*([0-9.]+) skew$} $line -> skew]} break
        }
        if {$skew eq ""} {
            lappend failures "no clock latency report of $clock at $corner"
            continue
        }
        puts $channel [format "%s %s: skew %.4f ns" $clock $corner $skew]
        if {$skew > $feed_skew_limit} { lappend failures [format "%s skew %.3f ns at %s" $clock $skew $corner] }
    }
}
close $channel
puts [exec cat $reports/clock_feed.txt]

if {[llength $failures] > 0} {
    foreach failure $failures { puts "CHECK FAILED: $failure" }
    error "final checks: [llength $failures] failed"
}
puts "final checks: all passed"
set channel [open $results/5_final.checked w]
puts $channel "checks passed"
close $channel
