#!/usr/bin/env tclsh
# usage: tclsh tests/lanes/run.tcl FOLDER RTL_FOLDER BENCH_FOLDER LANES pass|fail TEST...
# Builds the testbench of BENCH_FOLDER on a copy of RTL_FOLDER whose graupel_pte has LANES as its default, and
# runs the design's runs of each TEST (all for every run). With pass every run must end with BENCH PASS. With
# fail at least one must end with BENCH FAIL and its error, and every other run must end with a verdict.
# LANES_BUILD and LANES_RUN come from the tools' make include, with @DIR@, @TOP@ and @LIST@ put in, and
# LANES_MODELS lists the kit's cell and memory models.
package require json

proc fail {text} {
    puts stderr "LANES RUN FAIL: $text"
    exit 1
}

proc setting {name} {
    global env
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $env($name)]
}

lassign $argv folder rtl_folder bench_folder lanes mode
set tests [lrange $argv 5 end]
if {$mode ni {pass fail} || $lanes ni {1 2} || [llength $tests] == 0} {
    fail "usage: run.tcl FOLDER RTL_FOLDER BENCH_FOLDER 1|2 pass|fail TEST..."
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set run_limit 600

set channel [open [file join $root designs graupel_pte_f150.json]]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]

# SOURCES
# Only the default of graupel_pte's LANES changes, since the bench instantiates the block without an override.
file delete -force $folder
file mkdir [file join $folder rtl]
set sources [setting LANES_MODELS]
foreach file [dict get $design files] {
    set path [file join $rtl_folder [file tail $file]]
    if {![file readable $path]} {
        fail "no source $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[file tail $file] eq "graupel_pte.sv"} {
        set count [regsub -all {parameter int LANES = \d+} $text "parameter int LANES = $lanes" text]
        if {$count != 1} {
            fail "$path declares LANES $count times, not once"
        }
    }
    set copy [file join $folder rtl [file tail $file]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend sources $copy
}
foreach file [dict get $bench files] {
    set path [file join $bench_folder [file tail $file]]
    if {![file readable $path]} {
        fail "no bench file $path"
    }
    lappend sources $path
}

# BUILD
set list [file join $folder files.f]
set channel [open $list w]
puts $channel [join $sources "\n"]
close $channel
set command [string map [list @DIR@ $folder @TOP@ [dict get $bench top] @LIST@ $list] [setting LANES_BUILD]]
if {[catch {exec -ignorestderr {*}$command >& [file join $folder build.log]}]} {
    puts [exec tail -n 20 [file join $folder build.log]]
    fail "the bench did not build (log [file join $folder build.log])"
}

# RUNS
set runs {}
foreach plusargs [dict get $bench plusargs] {
    regexp {\+test=(\S+)} $plusargs -> test
    if {"all" in $tests || $test in $tests} {
        lappend runs $plusargs
    }
}
if {[llength $runs] == 0} {
    fail "no run of the design is named $tests"
}
set passed 0
set failed 0
set broken 0
foreach plusargs $runs {
    set name [string map {+ "" = - " " _} [lsearch -all -inline -not -glob $plusargs +period_ns=*]]
    set log [file join $folder $name.log]
    set command [concat timeout $run_limit [string map [list @DIR@ $folder] [setting LANES_RUN]] $plusargs]
    set status [catch {exec -ignorestderr {*}$command >& $log}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$status == 0 && [regexp -line {^BENCH PASS$} $text] && ![regexp -line {^BENCH FAIL$} $text]} {
        incr passed
        puts [format "pass %-45s LANES=%d" $plusargs $lanes]
    } elseif {[regexp -line {^BENCH FAIL$} $text] && [regexp -line {^ERROR at .*$} $text error]} {
        incr failed
        puts [format "FAIL %-45s LANES=%d  %s" $plusargs $lanes $error]
    } else {
        incr broken
        puts [format "BROKEN %-43s LANES=%d  %s" $plusargs $lanes [lindex [split [string trim $text] "\n"] end]]
    }
}

set total [llength $runs]
if {$broken > 0} {
    fail "$broken of $total runs ended without a verdict"
}
if {$mode eq "pass" && $passed != $total} {
    fail "$failed of $total runs failed at LANES=$lanes"
}
if {$mode eq "fail" && $failed == 0} {
    fail "all $total runs passed at LANES=$lanes, where one must fail"
}
puts "LANES RUN PASS: $passed of $total runs passed and $failed failed at LANES=$lanes, as expected ($mode)"
