#!/usr/bin/env tclsh
# usage: tclsh tests/fourstate/run.tcl LEVEL ?+PLUSARG ...?
# The simulator command comes from FOURSTATE_SIM, which the tools' make include sets. It must take -f, --top,
# +define+ and plusargs, start every register and memory unknown, and exit non-zero on a failure.
package require json

proc fail {text} {
    puts stderr "FOURSTATE FAIL: $text"
    exit 1
}

set level [lindex $argv 0]
set plusargs [lrange $argv 1 end]
set root [file normalize [file join [file dirname [info script]] .. ..]]
if {$level eq ""} {
    fail "no level given"
}
if {![info exists env(FOURSTATE_SIM)] || [string trim $env(FOURSTATE_SIM)] eq ""} {
    fail "FOURSTATE_SIM names no simulator"
}
if {![info exists env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}

# DESIGN FILES
# FOURSTATE_DESIGN may name another design file of the level, such as an ECO's patched copy.
set design_file [file join $root designs ${level}_r4.json]
if {[info exists env(FOURSTATE_DESIGN)] && $env(FOURSTATE_DESIGN) ne ""} {
    set design_file [file join $root $env(FOURSTATE_DESIGN)]
}
if {[catch {open $design_file} channel]} {
    fail "cannot read $design_file"
}
set design [json::json2dict [read $channel]]
close $channel

set sources {}
foreach pattern [dict get $design files] {
    set found [lsort [glob -nocomplain -directory $root $pattern]]
    if {[llength $found] == 0} {
        fail "$pattern matches no file"
    }
    lappend sources {*}$found
}

# KIT MODELS
# The kit's own cell and memory models keep their unknowns, which a behavioural stand-in could hide.
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set models [list [file join $kit sg13g2_stdcell verilog sg13g2_udp.v] [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v]]
set macros {}
if {[dict exists $design macros] && [dict get $design macros] ne "null"} {
    set macros [dict get $design macros]
}
if {[llength $macros] > 0} {
    lappend models [file join $kit sg13g2_sram verilog RM_IHPSG13_1P_core_behavioral_bm_bist.v]
}
# A hardened block of the design is simulated as its RTL, which the file list already holds.
foreach macro $macros {
    if {[string match RM_IHPSG13_* $macro]} {
        lappend models [file join $kit sg13g2_sram verilog $macro.v]
    }
}
foreach model $models {
    if {![file readable $model]} {
        fail "no model $model"
    }
}

set bench [file join $root tests fourstate ${level}_fourstate.sv]
if {![file readable $bench]} {
    fail "no four-state bench for $level"
}

# RUN
set folder [file join $root build fourstate $level]
if {[info exists env(FOURSTATE_FOLDER)] && $env(FOURSTATE_FOLDER) ne ""} {
    set folder [file join $root $env(FOURSTATE_FOLDER)]
}
file mkdir $folder
set list_file [file join $folder files.f]
set channel [open $list_file w]
puts $channel "+define+FUNCTIONAL"
foreach file [concat $models $sources [list $bench]] {
    puts $channel $file
}
close $channel

set log_file [file join $folder run.log]
set command [concat timeout 900 $env(FOURSTATE_SIM) -f $list_file --top ${level}_fourstate $plusargs]
set status [catch {exec -ignorestderr {*}$command >& $log_file} message]

set channel [open $log_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set verdict [string trim [lindex $lines end]]
if {$status != 0 || $verdict ne "FOURSTATE PASS"} {
    puts [join [lrange $lines end-20 end] "\n"]
    fail "$level: the simulation ended with '$verdict' (log $log_file)"
}
puts "FOURSTATE PASS $level"
