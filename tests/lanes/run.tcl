#!/usr/bin/env tclsh
# usage: tclsh tests/lanes/run.tcl FOLDER RTL_FOLDER BENCH_FOLDER LANES pass|fail TEST...
# Builds the testbench of BENCH_FOLDER on a copy of RTL_FOLDER whose graupel_pte has LANES as its default, and
# runs the design's runs of each TEST (all for every run). With pass every run must end with BENCH PASS. With
# fail at least one must end with BENCH FAIL and its error, and every other run must end with a verdict.
# With LANES_TRACE=1 the copies of the detector and the engine print their handshakes, and each run reports
# its drops and the engine's longest hold against 2L/LANES + 88.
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

set channel [open [file join $root designs graupel_pte_r4.json]]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set trace [expr {[info exists env(LANES_TRACE)] && $env(LANES_TRACE) eq "1"}]

# TRACE
# Lines put in ahead of each unit's endmodule. Times are printed, and the script turns them into clocks.
set trace_lines [dict create pte_detector.sv {
  always @(posedge clk) begin
    if (open_capture) $display("trace %0.3f open buffer %0d history %0d", $realtime, next_buffer, pretrigger_pairs);
    if (drop_pulse) $display("trace %0.3f drop busy %b", $realtime, sts_buffer_busy);
    if (close_capture) $display("trace %0.3f close words %0d", $realtime, pairs_update);
    if (job_take) $display("trace %0.3f take buffer %0d words %0d", $realtime, job_head, job_pairs);
    if (eng_release) $display("trace %0.3f release", $realtime);
  end

  always @(negedge rst_n)
    $display("trace %0.3f reset", $realtime);
} pte_measure.sv {
  always @(posedge clk) begin
    if (state == FINISH) $display("trace %0.3f record", $realtime);
    if (state == RECORD && rec_done) $display("trace %0.3f idle", $realtime);
  end
}]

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
    if {$trace && [dict exists $trace_lines [file tail $file]]} {
        set end [string last endmodule $text]
        if {$end < 0} {
            fail "$path has no endmodule"
        }
        set text "[string range $text 0 [expr {$end - 1}]][dict get $trace_lines [file tail $file]][string range $text $end end]"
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

# engine_summary TEXT PERIOD: the drops, and the longest hold of a capture, from the clock in which the detector
# offers it (its close, or the engine's last rec_done when later) to the clock of its own rec_done. A record that
# waits for room in the ring, which the ring's rules allow, leaves its capture out.
proc engine_summary {text period} {
    global lanes
    set drops {}
    set worst ""
    set closes {}
    set last_done 0
    set take ""
    set record ""
    set waited 0
    foreach {line time event rest} [regexp -all -inline -line {^trace ([0-9.]+) (\w+)(.*)$} $text] {
        set clock [expr {round($time / $period)}]
        switch $event {
            reset {
                set closes {}
                set last_done 0
                set take ""
                set record ""
            }
            drop {
                lappend drops "$clock, [string trim $rest]"
            }
            close {
                lappend closes $clock
            }
            take {
                set offer [expr {max([lindex $closes 0], $last_done)}]
                set closes [lrange $closes 1 end]
                set take [list $offer [expr {2 * [lindex $rest end]}]]
            }
            record {
                set record $clock
            }
            idle {
                if {$take ne "" && $record ne "" && $clock - $record > 8} {
                    incr waited
                } elseif {$take ne ""} {
                    lassign $take start length
                    set over [expr {$clock - $start - (2 * $length / $lanes + 88)}]
                    if {$worst eq "" || $over > [lindex $worst 0]} {
                        set worst [list $over $length [expr {$clock - $start}]]
                    }
                }
                set take ""
                set record ""
                set last_done $clock
            }
        }
    }
    if {$worst eq ""} {
        return "no capture traced"
    }
    lassign $worst over length hold
    return [format "%d drops%s; longest hold %d clocks at L = %d, %+d against 2L/LANES + 88%s" [llength $drops] \
        [expr {[llength $drops] ? " (first at clock [lindex $drops 0])" : ""}] $hold $length $over \
        [expr {$waited ? ", $waited records waited for the ring" : ""}]]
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
    if {$trace} {
        regexp {\+period_ns=([0-9.]+)} $plusargs -> period
        puts "     [engine_summary $text $period]"
    }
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
