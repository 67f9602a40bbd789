#!/usr/bin/env tclsh
# usage: tclsh tests/sidebyside/run.tcl FOLDER RTL_FOLDER match|mismatch
# Runs the derivative's RTL from RTL_FOLDER beside release 2.0's (SIDE_OLD_RTL) on the locked bench's runs and
# on the random pulse trains. With match every run must end with both streams equal. With mismatch a random
# run must report a record or a chain record that differs, and every other run must end with a verdict.
# SIDE_BUILD and SIDE_RUN come from the tools' make include, with @DIR@, @TOP@ and @LIST@ put in. SIDE_MODELS
# lists the kit's cell and memory models, and SIDE_SEEDS seed the random pulse trains.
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
set run_limit 300

# DESIGNS AND BENCH
# The derivative's file list and locked bench, and release 2.0's file names, from their design files
proc design {name} {
    global root
    set channel [open [file join $root designs $name.json]]
    set design [json::json2dict [read $channel]]
    close $channel
    return $design
}
set design [design graupel_pte_r4]
set names {}
foreach file [dict get $design files] {
    lappend names [file tail $file]
}
set old_names {}
foreach file [dict get [design graupel_pte_r2] files] {
    lappend old_names [file tail $file]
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
foreach {prefix source files_of} [list r20_ $old_rtl $old_names f150_ $rtl_folder $names] {
    set files {}
    foreach name $files_of {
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
set sources [concat $models [lsort [glob [file join $folder src r20_ *.sv]]] \
    [lsort [glob [file join $folder src f150_ *.sv]]] [list [file join $here graupel_pte_sidebyside.sv]]]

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
    lappend runs random "+seed=$seed +side_reads=1 +side_drained=1"
}

set engines {}
set matched 0
set caught 0
set caught_in_time 0
set bench_failed 0
set broken 0
foreach {kind plusargs} $runs {
    set dir [file join $folder $kind]
    set name [string map {+ "" = - " " _} [lindex $plusargs 0]]
    if {$kind eq "locked"} {
        set name [string map {+ "" = - " " _} [lsearch -all -inline -not -glob $plusargs +period_ns=*]]
    }
    set log [file join $dir $name.log]
    if {![string match *+period_ns=* $plusargs]} {
        append plusargs " +period_ns=$period"
    }
    set command [concat timeout $run_limit [fill $run_template $dir {} {}] $plusargs]
    set started [clock milliseconds]
    set status [catch {exec -ignorestderr {*}$command >& $log}]
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    set channel [open $log]
    set text [read $channel]
    close $channel

    set counts ""
    regexp -line {^side by side \(derivative.*$} $text counts
    if {$kind eq "random"} {
        foreach line [regexp -all -inline -line {^side by side: engine of the .*$} $text] {
            lappend engines $line
        }
    }
    if {[regexp -line {^SIDE BY SIDE FAIL.*$} $text difference]} {
        set verdict "mismatch"
        set counts "$difference\n         $counts"
        incr caught
        if {$kind eq "random" && [regexp -line {^SIDE BY SIDE FAIL: (record|local chain record) } $text]} {
            incr caught_in_time
        }
    } elseif {$status == 0 && [regexp -line {^SIDE BY SIDE PASS$} $text] && [regexp -line {^BENCH PASS$} $text]} {
        set verdict "match"
        incr matched
    } elseif {[regexp -line {^BENCH FAIL$} $text] && [regexp -line {^ERROR at .*$} $text counts]} {
        # The bench checks the derivative alone, and a bad input can fail it before the end of the run.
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
# Engine time over the random pulse trains, whose chain drains, so that no engine waits for room in the ring
foreach side {derivative "release 2.0"} {
    set release {}
    set idle {}
    set write 0
    foreach line $engines {
        if {[regexp "engine of the $side over \\d+ jobs: release at most L \\+ (-?\\d+) .* idle at most L \\+ (-?\\d+), record written within (\\d+)" \
                $line -> r i w]} {
            lappend release $r
            lappend idle $i
            set write [expr {max($write, $w)}]
        }
    }
    if {[llength $release] > 0} {
        puts [format "engine of the %s, random trains: release at most L + %d clocks after the job is offered, idle at most L + %d (bound 2L/LANES + 88 = L + 88), record written within %d clocks" \
            $side [tcl::mathfunc::max {*}$release] [tcl::mathfunc::max {*}$idle] $write]
    }
}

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
    # Only a record difference in the random pulse trains, whose records cannot depend on the engine time,
    # counts as the catch.
    if {$caught_in_time == 0} {
        fail "no random run found a record that differs ($caught of $total runs differ elsewhere)"
    }
    puts "SIDE BY SIDE RUN PASS: $caught of $total runs found a difference, $caught_in_time of them in the records of a random run"
}
