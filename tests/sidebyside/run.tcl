#!/usr/bin/env tclsh
# usage: tclsh tests/sidebyside/run.tcl FOLDER RTL_FOLDER match|mismatch
# Runs release 2.0's RTL from RTL_FOLDER beside release 1.3's (SIDE_OLD_RTL) on the locked bench's runs and on
# the random pulse trains. With match every run must end with both streams equal. With mismatch a random run
# without drops must report a record that differs, and every other run must end with a verdict. SIDE_BUILD and
# SIDE_RUN come from the tools' make include, with @DIR@, @TOP@ and @LIST@ put in. SIDE_MODELS lists the kit's
# cell and memory models, SIDE_SEEDS seed the random pulse trains and SIDE_DROP_SEEDS those with drop bursts.
package require json

proc fail {text} {
    puts stderr "SIDE BY SIDE RUN FAIL: $text"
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

lassign $argv folder rtl_folder mode
if {$mode ni {match mismatch}} {
    fail "usage: run.tcl FOLDER RTL_FOLDER match|mismatch"
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [file join $root tests sidebyside]
set build_template [setting SIDE_BUILD]
set run_template [setting SIDE_RUN]
set old_rtl [setting SIDE_OLD_RTL]
set models [setting SIDE_MODELS]
set seeds [setting SIDE_SEEDS]
set drop_seeds {}
if {[info exists env(SIDE_DROP_SEEDS)]} {
    set drop_seeds [string trim $env(SIDE_DROP_SEEDS)]
}
set run_limit 300

# DESIGN AND BENCH
set channel [open [file join $root designs graupel_pte_r2.json]]
set design [json::json2dict [read $channel]]
close $channel
set names {}
foreach file [dict get $design files] {
    lappend names [file tail $file]
}
set bench [dict get $design bench]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

foreach model $models {
    if {![file readable $model]} {
        fail "no model $model"
    }
}

# RENAMED SOURCES
file delete -force $folder
file mkdir $folder
foreach {prefix source} [list r13_ $old_rtl r2_ $rtl_folder] {
    set files {}
    foreach name $names {
        set path [file join $source $name]
        if {![file readable $path]} {
            fail "no source $path"
        }
        lappend files $path
    }
    if {[catch {exec tclsh [file join $here rename.tcl] $prefix [file join $folder src $prefix] {*}$files} message]} {
        fail "renaming $source: $message"
    }
}
set sources [concat $models [lsort [glob [file join $folder src r13_ *.sv]]] \
    [lsort [glob [file join $folder src r2_ *.sv]]] [list [file join $here graupel_pte_sidebyside.sv]]]

# BUILDS
set benches [list locked [dict get $bench top] [lmap file [dict get $bench files] {file join $root $file}] \
    random random_tb [list [file join $here random_tb.sv]]]
foreach {kind top bench_files} $benches {
    set dir [file join $folder $kind]
    file mkdir $dir
    set list [file join $dir files.f]
    set channel [open $list w]
    puts $channel [join [concat $sources $bench_files] "\n"]
    close $channel
    set started [clock milliseconds]
    set command [fill $build_template $dir $top $list]
    if {[catch {exec -ignorestderr {*}$command >& [file join $dir build.log]}]} {
        puts [exec tail -n 20 [file join $dir build.log]]
        fail "the $kind bench did not build (log [file join $dir build.log])"
    }
    puts [format "built %-7s in %5.1f s" $kind [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# RUNS
set runs {}
foreach plusargs [dict get $bench plusargs] {
    lappend runs locked $plusargs
}
foreach seed $seeds {
    lappend runs random "+seed=$seed"
}
foreach seed $drop_seeds {
    lappend runs random "+seed=$seed +drops=1"
}

set matched 0
set caught 0
set caught_in_time 0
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

    set counts ""
    regexp -line {^side by side \(release.*$} $text counts
    if {[regexp -line {^SIDE BY SIDE FAIL.*$} $text difference]} {
        set verdict "mismatch"
        set counts $difference
        incr caught
        if {$kind eq "random" && ![string match *drops* $plusargs]
            && [regexp -line {^SIDE BY SIDE FAIL: (record|local chain beat) } $text]} {
            incr caught_in_time
        }
    } elseif {$status == 0 && [regexp -line {^SIDE BY SIDE PASS$} $text] && [regexp -line {^BENCH PASS$} $text]} {
        set verdict "match"
        incr matched
    } elseif {[regexp -line {^BENCH FAIL$} $text] && [regexp -line {^ERROR at .*$} $text counts]} {
        # The bench checks release 2.0 alone, so it can fail on a record that release 1.3 has not written yet.
        set verdict "bench"
        incr bench_failed
    } else {
        set verdict "error"
        set counts [lindex [split [string trim $text] "\n"] end]
        incr broken
    }
    puts [format "%-8s %-7s %-40s %6.1f s  %s" $verdict $kind $plusargs $seconds $counts]
}

set total [expr {[llength $runs] / 2}]
if {$mode eq "match"} {
    if {$matched != $total} {
        fail "[expr {$total - $matched}] of $total runs did not match"
    }
    puts "SIDE BY SIDE RUN PASS: $total runs matched"
} else {
    if {$broken > 0} {
        fail "$broken of $total runs ended without a verdict, so they tell nothing"
    }
    if {$bench_failed > 0} {
        puts "$bench_failed of $total runs failed in the bench before a difference was reported"
    }
    # A change that moves records in time also changes status reads and drops in other runs, so only a record
    # difference in the pulse trains whose records cannot depend on timing counts as the catch.
    if {$caught_in_time == 0} {
        fail "no random run without drops found a record that differs ($caught of $total runs differ elsewhere)"
    }
    puts "SIDE BY SIDE RUN PASS: $caught of $total runs found a difference, $caught_in_time of them in the records of a random run without drops"
}
