#!/usr/bin/env tclsh
# usage: tclsh tests/sidebyside/cases.tcl FOLDER RTL_FOLDER CASES
# Builds release_tb.sv on the RTL in RTL_FOLDER and runs each line of CASES (a name and the bench's plusargs).
# Every run must end with BENCH PASS. SIDE_BUILD, SIDE_RUN and SIDE_MODELS as for run.tcl.
package require json

proc fail {text} {
    puts stderr "ENGINE RELEASE CASES FAIL: $text"
    exit 1
}

proc setting {name} {
    global env
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $env($name)]
}

lassign $argv folder rtl_folder cases
if {$cases eq ""} {
    fail "usage: cases.tcl FOLDER RTL_FOLDER CASES"
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [file join $root tests sidebyside]
set run_limit 300

# SOURCES
set channel [open [file join $root designs graupel_pte_r4.json]]
set design [json::json2dict [read $channel]]
close $channel
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set sources [setting SIDE_MODELS]
foreach file [dict get $design files] {
    set path [file join $rtl_folder [file tail $file]]
    if {![file readable $path]} {
        fail "no source $path"
    }
    lappend sources $path
}
lappend sources [file join $here release_tb.sv]

# BUILD
file delete -force $folder
file mkdir $folder
set list [file join $folder files.f]
set channel [open $list w]
puts $channel [join $sources "\n"]
close $channel
set command [string map [list @DIR@ $folder @TOP@ release_tb @LIST@ $list] [setting SIDE_BUILD]]
if {[catch {exec -ignorestderr {*}$command >& [file join $folder build.log]}]} {
    puts [exec tail -n 20 [file join $folder build.log]]
    fail "the bench did not build (log [file join $folder build.log])"
}

# RUNS
set channel [open $cases]
set lines [split [read $channel] "\n"]
close $channel
set passed 0
set total 0
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set name [lindex $line 0]
    set plusargs [lrange $line 1 end]
    incr total
    set log [file join $folder $name.log]
    set command [concat timeout $run_limit [string map [list @DIR@ $folder] [setting SIDE_RUN]] $plusargs \
        +period_ns=$period]
    set status [catch {exec -ignorestderr {*}$command >& $log}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set summary ""
    regexp -line {^case .*$} $text summary
    if {$status == 0 && [regexp -line {^BENCH PASS$} $text] && ![regexp -line {^BENCH FAIL$} $text]} {
        incr passed
        puts [format "pass %-18s %s" $name $summary]
    } else {
        set error [lindex [split [string trim $text] "\n"] end]
        regexp -line {^ERROR at .*$} $text error
        puts [format "FAIL %-18s %s" $name $error]
    }
}
if {$total == 0} {
    fail "no case in $cases"
}
if {$passed != $total} {
    fail "[expr {$total - $passed}] of $total cases failed"
}
puts "ENGINE RELEASE CASES PASS: $total cases"
