#!/usr/bin/env tclsh
# usage: tclsh tools/equivalence_unit.tcl UNIT FOLDER NEW_LIST OLD_LIST
# Synthesizes module UNIT from the files in NEW_LIST and proves the netlist equal to UNIT of the files in
# OLD_LIST with eqcheck, macros compared at their pins. Clocks, resets and the held test inputs are taken from
# the old unit's ports, and LANES from its declaration. LIB_SLOW, EQ_UNIT_LIBS, TECH_LEF and THREADS come from
# make, and EQ_UNIT_TIES may tie inputs that the new unit adds.
# Exit 0 when proved equal, 1 when proved different, 2 for anything else.
package require json

proc fail {text} {
    puts stderr "equivalence of one unit: $text"
    exit 2
}

proc read_list {path} {
    set channel [open $path]
    set files [split [string trim [read $channel]]]
    close $channel
    return [lsearch -all -inline -not $files {}]
}

lassign $argv unit folder new_list old_list
if {$old_list eq ""} {
    fail "usage: equivalence_unit.tcl UNIT FOLDER NEW_LIST OLD_LIST"
}
foreach name {LIB_SLOW EQ_UNIT_LIBS TECH_LEF THREADS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
}
set new_files [read_list $new_list]
set old_files [read_list $old_list]
file delete -force $folder
file mkdir [file join $folder in] [file join $folder out]
set folder [file normalize $folder]

# PORTS
proc unit_ports {unit files json} {
    if {[catch {exec gatesyn ports --top $unit -o $json {*}$files 2> $json.log} message]} {
        fail "no ports of $unit: $message"
    }
    set channel [open $json]
    set modules [dict get [json::json2dict [read $channel]] modules]
    close $channel
    if {![dict exists $modules $unit]} {
        fail "no module $unit in [lindex $files 0] and the files with it"
    }
    set ports {}
    dict for {port info} [dict get $modules $unit ports] {
        dict set ports $port [list [dict get $info direction] [llength [dict get $info bits]]]
    }
    return $ports
}
set new_ports [unit_ports $unit $new_files [file join $folder out new_ports.json]]
set old_ports [unit_ports $unit $old_files [file join $folder out old_ports.json]]

set clocks {}
set resets {}
set constants {}
dict for {port info} $old_ports {
    if {[lindex $info 0] ne "input"} {
        continue
    }
    if {$port in {clk clk_core clk_reg}} {
        lappend clocks $port
    } elseif {[regexp {^rst_\w*n$} $port]} {
        lappend resets $port
    } elseif {$port in {scan_en test_mode}} {
        lappend constants "$port: 0"
    }
}
if {[llength $clocks] == 0} {
    lappend clocks clk
}
set lanes -
foreach file $new_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp "module\\s+$unit\\M\[^;\]*parameter\\s+int\\s+LANES" $text]} {
        set lanes 2
    }
}

# PORTS THAT THE NEW UNIT ADDS
# An added input is tied to the input that EQ_UNIT_TIES names for it (NEW=OLD), as the block ties it in
# functional mode, and an added output is left open. The unit is then proved inside a wrapper that has the
# old ports, around a copy of the new sources with every module renamed.
set ties {}
if {[info exists env(EQ_UNIT_TIES)]} {
    foreach tie $env(EQ_UNIT_TIES) {
        lassign [split $tie =] added existing
        dict set ties $added $existing
    }
}
set notes {}
dict for {port info} $old_ports {
    if {![dict exists $new_ports $port] || [dict get $new_ports $port] ne $info} {
        fail "$unit: port $port differs ([expr {[dict exists $new_ports $port] ? [dict get $new_ports $port] : "none"}] against $info)"
    }
}
set connections {}
dict for {port info} $new_ports {
    if {[dict exists $old_ports $port]} {
        lappend connections ".$port ($port)"
    } elseif {[lindex $info 0] eq "output"} {
        lappend connections ".$port ()"
        lappend notes "output $port left open"
    } elseif {[dict exists $ties $port] && [dict exists $old_ports [dict get $ties $port]]} {
        lappend connections ".$port ([dict get $ties $port])"
        lappend notes "input $port tied to [dict get $ties $port]"
    } else {
        fail "$unit: the new input $port has no tie in EQ_UNIT_TIES"
    }
}
if {[llength $notes] > 0} {
    set modules {}
    set texts {}
    foreach file $new_files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        dict set texts $file $text
        foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
            lappend modules $name
        }
    }
    set renamed {}
    file mkdir [file join $folder src]
    foreach file $new_files {
        set path [file join $folder src [file tail $file]]
        set channel [open $path w]
        puts -nonewline $channel [regsub -all "\\m([join $modules |])\\M" [dict get $texts $file] {new_\1}]
        close $channel
        lappend renamed $path
    }
    set declarations {}
    dict for {port info} $old_ports {
        lassign $info direction width
        lappend declarations [format "  %-6s wire %s%s" $direction \
            [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}] $port]
    }
    set wrapper [file join $folder src wrapper_$unit.sv]
    set channel [open $wrapper w]
    puts $channel "module $unit [expr {$lanes ne "-" ? "#(parameter int LANES = 2) " : ""}]("
    puts $channel [join $declarations ",\n"]
    puts $channel ");"
    puts $channel "  new_$unit [expr {$lanes ne "-" ? "#(.LANES (LANES)) " : ""}]u_unit ("
    puts $channel "    [join $connections ",\n    "]"
    puts $channel "  );"
    puts $channel "endmodule"
    close $channel
    set new_files [concat $renamed [list $wrapper]]
}

# NETLIST OF THE NEW UNIT AND REFERENCE OF THE OLD
set libraries {}
foreach lib $env(EQ_UNIT_LIBS) {
    lappend libraries --lib $lib
}
set root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {exec gatesyn [file join $root tools synth_unit.tcl] $unit $lanes $resets [file join $folder in net.v] \
        {*}$new_files > [file join $folder out synth.log] 2>@1}]} {
    puts [exec tail -n 20 [file join $folder out synth.log]]
    fail "synthesis of $unit failed"
}
set parameters {}
if {$lanes ne "-"} {
    set parameters [list -G LANES=$lanes]
}
if {[catch {exec gatesyn ref --top $unit {*}$parameters {*}$libraries --threads $env(THREADS) \
        --findings [file join $folder in findings.txt] -o [file join $folder in ref.v] {*}$old_files \
        > [file join $folder out ref.log] 2>@1}]} {
    puts [exec tail -n 20 [file join $folder out ref.log]]
    fail "the reference of $unit did not build"
}

# JOB
# As the block's proof: registers free, the golden's x as don't care, the crossing guard off where a unit has
# two clocks, and the test inputs held in functional mode.
set quoted {}
foreach lib $env(EQ_UNIT_LIBS) {
    lappend quoted '$lib'
}
set job [open [file join $folder job.yaml] w]
puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: \[[join $quoted {, }]\]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]
control_rule: off"
if {[llength $constants] > 0} {
    puts $job "constants: {[join $constants {, }]}"
}
puts $job "threads: $env(THREADS)
budget_wall_s: 900
report_json: out/report.json
log_file: out/eqcheck.log"
close $job

# PROOF
cd $folder
set status [catch {exec eqcheck --config job.yaml > out/run.log 2>@1} message options]
set channel [open out/run.log]
set log [read $channel]
close $channel
set verdict "no verdict"
set line "Verdict: none in out/run.log"
regexp -line {Verdict: ([A-Z-]+)[^\n]*} $log line verdict
set code [expr {$status == 0 ? 0 : [lindex [dict get $options -errorcode] end]}]
puts [format "%-16s %-16s clocks %s, held %s%s%s" $unit $verdict [join $clocks ,] \
    [expr {[llength $constants] ? [string map {": " =} [join $constants ,]] : "none"}] [expr {$lanes ne "-" ? ", LANES=$lanes" : ""}] \
    [expr {[llength $notes] ? "; [join $notes {, }]" : ""}]]
if {$code == 0 && $verdict eq "EQUIVALENT"} {
    exit 0
}
puts "  [string trim [string range $line [string first Verdict $line] end]]"
if {$code == 1 && $verdict eq "NOT-EQUIVALENT"} {
    exit 1
}
exit 2
