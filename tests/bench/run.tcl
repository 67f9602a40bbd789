#!/usr/bin/env tclsh
# usage: tclsh tests/bench/run.tcl FOLDER RTL_FOLDER BENCH_FOLDER PATCH|none DESIGN_JSON PERIOD_NS expect_pass|expect_caught [TEST[:WORD] ...]
# The bench files are the design file's, taken from BENCH_FOLDER where it holds them and from tb/ otherwise.
# expect_caught runs each TEST, with the design file's plusargs where it has a run of that name, and passes when
# every one fails, with WORD in its first error where one is given.
# SURV_BUILD and SURV_RUN come from the tools' make include, with @DIR@, @TOP@ and @LIST@ put in, and
# SURV_MODELS lists the kit's cell and memory models.
package require json

proc fail {text} {
    puts stderr "BENCH RUN FAIL: $text"
    exit 1
}

proc setting {name} {
    global env
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $env($name)]
}

proc fill {template dir top list} {
    return [string map [list @DIR@ $dir @TOP@ $top @LIST@ $list] $template]
}

if {[llength $argv] < 7} {
    fail "usage: run.tcl FOLDER RTL_FOLDER BENCH_FOLDER PATCH|none DESIGN_JSON PERIOD_NS expect_pass|expect_caught \[RUN ...\]"
}
set runs_asked [lassign $argv folder rtl_folder bench_folder patch design_file period expect]
if {$expect ni {expect_pass expect_caught}} {
    fail "the expectation is expect_pass or expect_caught, not $expect"
}
if {$expect eq "expect_caught" && [llength $runs_asked] == 0} {
    fail "expect_caught needs the tests that must catch the patch"
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root tests bench runs.tcl]
set build_template [setting SURV_BUILD]
set run_template [setting SURV_RUN]
set models [setting SURV_MODELS]
set run_limit 600

foreach model $models {
    if {![file readable $model]} {
        fail "no model $model"
    }
}

# DESIGN AND BENCH
set channel [open [file join $root $design_file]]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set bench [dict get $design bench]
if {![dict exists $bench_parts $top]} {
    fail "no bench parts for $top"
}
set bench_files [lmap file [dict get $bench files] {bench_file $root $bench_folder $file}]

# RTL COPY
set rtl_files [lsort [glob -nocomplain [file join $rtl_folder *.sv]]]
if {[llength $rtl_files] == 0} {
    fail "no RTL in $rtl_folder"
}
file delete -force $folder
file mkdir [file join $folder rtl]
foreach file $rtl_files {
    file copy $file [file join $folder rtl]
}
if {$patch ne "none"} {
    if {![file readable $patch]} {
        fail "no patch $patch"
    }
    if {[catch {exec patch -d $folder -p1 --fuzz=0 --no-backup-if-mismatch --batch < [file normalize $patch]} message]} {
        fail "$patch does not apply to $rtl_folder: $message"
    }
}

# BUILD
set dir [file join $folder bench]
file mkdir $dir
set list [file join $dir files.f]
set channel [open $list w]
puts $channel [join [concat $models [lsort [glob [file join $folder rtl *.sv]]] $bench_files] "\n"]
close $channel
set started [clock milliseconds]
if {[catch {exec -ignorestderr {*}[fill $build_template $dir [dict get $bench top] $list] >& [file join $dir build.log]}]} {
    puts [exec tail -n 20 [file join $dir build.log]]
    fail "the bench did not build (log [file join $dir build.log])"
}
puts [format "built %s bench in %.1f s" $top [expr {([clock milliseconds] - $started) / 1000.0}]]

# RUNS
# Every run gets the period asked for, in place of any that the design file gives.
set words {}
if {$expect eq "expect_pass"} {
    set runs [dict get $bench plusargs]
    set words [lrepeat [llength $runs] ""]
} else {
    set runs {}
    foreach asked $runs_asked {
        lassign [split $asked :] test word
        set plusargs "+test=$test"
        foreach design_run [dict get $bench plusargs] {
            if {[lsearch -exact $design_run "+test=$test"] >= 0} {
                set plusargs $design_run
            }
        }
        lappend runs $plusargs
        lappend words $word
    }
}
set passed 0
set failed 0
set broken 0
set wrong 0
foreach plusargs $runs word $words {
    set plusargs [concat [lsearch -all -inline -not -glob $plusargs "+period_ns=*"] +period_ns=$period]
    set name [string map {+ "" = - " " _} $plusargs]
    set log [file join $dir $name.log]
    set command [concat timeout $run_limit [fill $run_template $dir {} {}] $plusargs]
    set started [clock milliseconds]
    set status [catch {exec -ignorestderr {*}$command >& $log}]
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    set channel [open $log]
    set text [read $channel]
    close $channel

    set first ""
    if {[regexp -line {^BENCH FAIL$} $text]} {
        set verdict "fail"
        incr failed
        regexp -line {^ERROR.*$} $text first
        if {$word ne "" && [string first $word $first] < 0} {
            set verdict "other"
            incr wrong
        }
    } elseif {$status == 0 && [regexp -line {^BENCH PASS$} $text]} {
        set verdict "pass"
        incr passed
    } else {
        set verdict "error"
        set first [lindex [split [string trim $text] "\n"] end]
        incr broken
    }
    puts [format "%-6s %-52s %6.1f s  %s" $verdict $plusargs $seconds [string range $first 0 160]]
}

set total [llength $runs]
if {$broken > 0} {
    fail "$broken of $total runs ended without a verdict"
}
if {$expect eq "expect_pass"} {
    if {$failed > 0} {
        fail "$failed of $total runs failed"
    }
    puts "BENCH RUN PASS: $total runs of the $top bench of [file tail $bench_folder] pass at $period ns"
} else {
    if {$passed > 0} {
        fail "$passed of $total runs passed with [file tail $patch]"
    }
    if {$wrong > 0} {
        fail "$wrong of $total runs failed on another check than the one named"
    }
    puts "BENCH RUN PASS: [file tail $patch] caught by $total of $total runs"
}
