#!/usr/bin/env tclsh
# usage: tclsh tests/survivors/run.tcl FOLDER RTL_FOLDER PATCH|none DESIGN_JSON expect_match|expect_difference [locked|proposed]
# SURV_BUILD and SURV_RUN come from the tools' make include, with @DIR@, @TOP@ and @LIST@ put in, and
# SURV_MODELS lists the kit's cell and memory models.
package require json

proc fail {text} {
    puts stderr "SURVIVOR RUN FAIL: $text"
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

if {[llength $argv] ni {5 6}} {
    fail "usage: run.tcl FOLDER RTL_FOLDER PATCH|none DESIGN_JSON expect_match|expect_difference \[locked|proposed\]"
}
lassign $argv folder rtl_folder patch design_file expect bench_set
if {$expect ni {expect_match expect_difference}} {
    fail "the fifth argument is expect_match or expect_difference, not $expect"
}
if {$bench_set eq ""} {
    set bench_set locked
}
if {$bench_set ni {locked proposed}} {
    fail "the benches are locked or proposed, not $bench_set"
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root tests bench runs.tcl]
set here [file join $root tests survivors]
set build_template [setting SURV_BUILD]
set run_template [setting SURV_RUN]
set models [setting SURV_MODELS]
set run_limit 300

foreach model $models {
    if {![file readable $model]} {
        fail "no model $model"
    }
}

# DESIGN AND BENCHES
set channel [open [file join $root $design_file]]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set rtl_files [lsort [glob -nocomplain [file join $rtl_folder *.sv]]]
if {[llength $rtl_files] == 0} {
    fail "no RTL in $rtl_folder"
}
set names [lmap file $rtl_files {file tail $file}]

# COPIES
# The pair's top stays as written, so that its two instances of graupel_pte are each a lockstep top.
file delete -force $folder
file mkdir [file join $folder changed rtl]
foreach file $rtl_files {
    file copy $file [file join $folder changed rtl]
}
if {$patch ne "none"} {
    if {![file readable $patch]} {
        fail "no patch $patch"
    }
    if {[catch {exec patch -d [file join $folder changed] -p1 --fuzz=0 --no-backup-if-mismatch --batch \
                    < [file normalize $patch]} message]} {
        fail "$patch does not apply to $rtl_folder: $message"
    }
}
set core_names [lsearch -all -inline -not $names graupel_pair.sv]
foreach {prefix source} [list ref_ $rtl_folder changed_ [file join $folder changed rtl]] {
    set files [lmap name $core_names {file join $source $name}]
    if {[catch {exec tclsh [file join $root tests sidebyside rename.tcl] $prefix [file join $folder src $prefix] \
                    {*}$files} message]} {
        fail "renaming $source: $message"
    }
}
set sources [concat $models [lsort [glob [file join $folder src ref_ *.sv]]] \
    [lsort [glob [file join $folder src changed_ *.sv]]] [list [file join $here lockstep_pte.sv]]]
if {[lsearch $names graupel_pair.sv] >= 0} {
    lappend sources [file join $rtl_folder graupel_pair.sv]
}

# BUILDS
# A proposed bench in tests/bench takes the place of the locked file of its name.
if {$bench_set eq "proposed"} {
    set design_bench_files [lmap file [dict get $bench files] {bench_file $root [file join $root tests bench] $file}]
} else {
    set design_bench_files [lmap file [dict get $bench files] {file join $root $file}]
}
set benches [list design [dict get $bench top] $design_bench_files]
if {[dict get $design top] eq "graupel_pte"} {
    lappend benches survivors survivors_tb [list [file join $root tb pte_model_pkg.sv] \
        [file join $here survivors_tb.sv]]
}
foreach {kind top bench_files} $benches {
    set dir [file join $folder $kind]
    file mkdir $dir
    set list [file join $dir files.f]
    set channel [open $list w]
    puts $channel [join [concat $sources $bench_files] "\n"]
    close $channel
    set started [clock milliseconds]
    if {[catch {exec -ignorestderr {*}[fill $build_template $dir $top $list] >& [file join $dir build.log]}]} {
        puts [exec tail -n 20 [file join $dir build.log]]
        fail "the $kind bench did not build (log [file join $dir build.log])"
    }
    puts [format "built %-9s in %5.1f s" $kind [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# RUNS
set runs {}
foreach plusargs [dict get $bench plusargs] {
    lappend runs design $plusargs
}
if {[dict get $design top] eq "graupel_pte"} {
    foreach plusargs {"+test=register_reset" "+test=register_reset +test_mode=1" "+test=core_reset" "+test=guard"
                      "+test=droop" "+test=ring_reads"} {
        lappend runs survivors $plusargs
    }
}

set matched 0
set differed 0
set bench_failed 0
set broken 0
foreach {kind plusargs} $runs {
    set dir [file join $folder $kind]
    set name [string map {+ "" = - " " _} $plusargs]
    set log [file join $dir $name.log]
    set command [concat timeout $run_limit [fill $run_template $dir {} {}] $plusargs +period_ns=$period]
    set started [clock milliseconds]
    set status [catch {exec -ignorestderr {*}$command >& $log}]
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    set channel [open $log]
    set text [read $channel]
    close $channel

    set compares [regexp -all -line {^LOCKSTEP .* compares, \d+ differences$} $text]
    set first ""
    if {[regexp -line {^LOCKSTEP DIFFERENCE.*$} $text first]} {
        set verdict "differs"
        incr differed
        if {[regexp -line {^BENCH FAIL$} $text]} {
            # The bench's own checks failed as well
            set verdict "differs+"
            incr bench_failed
        }
    } elseif {$status == 0 && $compares > 0 && [regexp -line {^BENCH PASS$} $text]} {
        set verdict "match"
        incr matched
        regexp -line {^LOCKSTEP .* compares, \d+ differences$} $text first
    } else {
        set verdict "error"
        set first [lindex [split [string trim $text] "\n"] end]
        incr broken
    }
    puts [format "%-8s %-9s %-40s %6.1f s  %s" $verdict $kind $plusargs $seconds $first]
}

set total [expr {[llength $runs] / 2}]
if {$broken > 0} {
    fail "$broken of $total runs ended without a verdict"
}
if {$expect eq "expect_match"} {
    if {$differed > 0} {
        fail "$differed of $total runs found an output that differs"
    }
    puts "SURVIVOR RUN PASS: $total runs, no output differs"
} else {
    if {$differed == 0} {
        fail "no run of $total found an output that differs"
    }
    puts "SURVIVOR RUN PASS: $differed of $total runs found an output that differs, $bench_failed of them also failing in the bench"
}
