#!/usr/bin/env tclsh
# usage: tclsh tools/survivor_proof.tcl FOLDER UNIT PATCH|none [KEY=VALUE ...]
# Proves UNIT of a copy of rtl/ with PATCH applied equal to UNIT of rtl/, both from their reset, with eqcheck's
# mode reset: the resets (active low) are held for a number of ticks of the clocks, and from then on every
# output must agree in every tick. Macros are compared at their pins. Both sides sit in the same wrapper. The
# golden is the reference of the RTL and the candidate the netlist of the patched copy, synthesized as
# tools/synth_unit.tcl does. Keys:
#   clocks=LIST      the clock inputs (clk)
#   resets=LIST      the resets held low at the start (rst_n); with none, mode replace (every power-up of the
#                    candidate acts as one of the golden)
#   cycles=N         ticks for which they are held (2)
#   sync=CLOCK:MODE  the block's core reset synchronizer on CLOCK in front of the unit's rst_n and rst_gate_n,
#                    with its own input rst_core_n and test_mode tied to MODE
#   ties=LIST        PORT=EXPRESSION for inputs that the wrapper drives; the expression may use the unit's ports
#   open=LIST        outputs left unconnected and not compared
#   until=wrapper    stop once the sources and wrappers are written, for a check by other tools
# LIB_SLOW, TECH_LEF and THREADS come from make, SURV_PROOF_WALL_S gives the search budget in seconds.
# Exit 0 when proved equal, 1 when a difference is found, 2 for no answer or anything else.
package require json

proc fail {text} {
    puts stderr "survivor proof: $text"
    exit 2
}

set options [lassign $argv folder unit patch]
if {$patch eq ""} {
    fail "usage: survivor_proof.tcl FOLDER UNIT PATCH|none \[KEY=VALUE ...\]"
}
array set setting {clocks clk resets rst_n cycles 2 sync {} ties {} open {} until {}}
foreach option $options {
    set at [string first = $option]
    set key [string range $option 0 [expr {$at - 1}]]
    if {$at < 1 || ![info exists setting($key)]} {
        fail "unknown option $option"
    }
    set setting($key) [string range $option [expr {$at + 1}] end]
}
set clocks $setting(clocks)
set resets $setting(resets)
set reset_cycles $setting(cycles)
set ties $setting(ties)
set open $setting(open)
foreach name {LIB_SLOW TECH_LEF THREADS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
}
set wall [expr {[info exists env(SURV_PROOF_WALL_S)] ? $env(SURV_PROOF_WALL_S) : 600}]
set root [file normalize [file join [file dirname [info script]] ..]]
file delete -force $folder
file mkdir [file join $folder in] [file join $folder out] [file join $folder golden] [file join $folder changed]
set folder [file normalize $folder]

# SOURCES
set rtl [lsort [lsearch -all -inline -not [glob [file join $root rtl *.sv]] */graupel_pair.sv]]
foreach side {golden changed} {
    file mkdir [file join $folder $side rtl]
    foreach file $rtl {
        file copy $file [file join $folder $side rtl]
    }
}
if {$patch ne "none"} {
    if {[catch {exec patch -d [file join $folder changed] -p1 --fuzz=0 --no-backup-if-mismatch --batch \
                    < [file normalize $patch]} message]} {
        fail "$patch does not apply: $message"
    }
}

# WRAPPER
if {[catch {exec gatesyn ports --top $unit -o [file join $folder out ports.json] {*}$rtl \
                2> [file join $folder out ports.log]} message]} {
    fail "no ports of $unit: $message"
}
set channel [open [file join $folder out ports.json]]
set ports [dict get [json::json2dict [read $channel]] modules $unit ports]
close $channel
set tied {}
foreach tie $ties {
    set at [string first = $tie]
    if {$at < 1} {
        fail "a tie is PORT=EXPRESSION, not $tie"
    }
    dict set tied [string range $tie 0 [expr {$at - 1}]] [string range $tie [expr {$at + 1}] end]
}
foreach port [concat [dict keys $tied] $open] {
    if {![dict exists $ports $port]} {
        fail "$unit has no port $port"
    }
}
set used [join [dict values $tied] " "]
set declarations {}
set connections {}
set body ""
if {$setting(sync) ne ""} {
    lassign [split $setting(sync) :] sync_clock sync_mode
    foreach port {rst_n rst_gate_n} {
        if {![dict exists $ports $port] || [dict exists $tied $port]} {
            fail "$unit has no free input $port for the synchronizer"
        }
        dict set tied $port $port
    }
    if {![dict exists $ports rst_core_n]} {
        lappend declarations "  input  wire rst_core_n"
    }
    set body "  wire rst_n;\n  wire rst_gate_n;\n\n  pte_reset_sync u_core_reset (\n    .clk        ($sync_clock),\n    .rst_n      (rst_core_n),\n    .test_mode  ($sync_mode),\n    .rst_sync_n (rst_n),\n    .rst_gate_n (rst_gate_n)\n  );\n\n"
}
set lanes [expr {[regexp "module\\s+$unit\\s*#\\(\\s*parameter\\s+int\\s+LANES" [exec cat {*}$rtl]] ? 2 : "-"}]
dict for {port info} $ports {
    set direction [dict get $info direction]
    set width [llength [dict get $info bits]]
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {$direction eq "output" && $port in $open} {
        lappend connections ".$port ()"
        continue
    }
    if {$direction eq "input" && [dict exists $tied $port]} {
        lappend connections ".$port ([dict get $tied $port])"
        if {![regexp "\\m$port\\M" $used] || $port in {rst_n rst_gate_n} && $setting(sync) ne ""} {
            continue
        }
    } else {
        lappend connections ".$port ($port)"
    }
    lappend declarations [format "  %-6s wire %s%s" $direction $range $port]
}
set wrapper "module survivor_proof (\n[join $declarations ",\n"]\n);\n\n$body  $unit [expr {$lanes ne "-" ? "#(.LANES (2)) " : ""}]u_unit (\n    [join $connections ",\n    "]\n  );\n\nendmodule\n"
foreach side {golden changed} {
    set channel [open [file join $folder $side survivor_proof.sv] w]
    puts -nonewline $channel $wrapper
    close $channel
}
if {$setting(until) eq "wrapper"} {
    exit 0
} elseif {$setting(until) ne ""} {
    fail "until takes wrapper, not $setting(until)"
}

# REFERENCE AND NETLIST
set libraries {}
foreach lib $env(LIB_SLOW) {
    lappend libraries --lib $lib
}
set golden_files [concat [lsort [glob [file join $folder golden rtl *.sv]]] [file join $folder golden survivor_proof.sv]]
set changed_files [concat [lsort [glob [file join $folder changed rtl *.sv]]] [file join $folder changed survivor_proof.sv]]
if {[catch {exec gatesyn ref --top survivor_proof {*}$libraries --threads $env(THREADS) \
        --findings [file join $folder in findings.txt] -o [file join $folder in ref.v] {*}$golden_files \
        > [file join $folder out ref.log] 2>@1}]} {
    puts [exec tail -n 20 [file join $folder out ref.log]]
    fail "the reference did not build"
}
if {[catch {exec gatesyn [file join $root tools synth_unit.tcl] survivor_proof - $resets [file join $folder in net.v] \
        {*}$changed_files > [file join $folder out synth.log] 2>@1}]} {
    puts [exec tail -n 20 [file join $folder out synth.log]]
    fail "synthesis of the patched copy failed"
}

# JOB
# An edge does not count as a clear ends (race: hold), since every reset of the block is released by its
# synchronizer on a clock edge with recovery and removal timed.
set quoted [lmap lib $env(LIB_SLOW) {string cat ' $lib '}]
set job [open [file join $folder job.yaml] w]
puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'survivor_proof'
verilog_design2_top: 'survivor_proof'
liberty_files: \[[join $quoted {, }]\]
[expr {[llength $resets] ? "mode: reset\nreset: {[join [lmap reset $resets {string cat "$reset: 0"}] {, }]}\nreset_cycles: $reset_cycles" : "mode: replace"}]
race: hold
golden_x: dont_care
coarse_cells: true
clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "threads: $env(THREADS)
budget_wall_s: $wall
report_json: out/report.json
trace_vcd: out/difference.vcd
log_file: out/eqcheck.log"
close $job

# PROOF
cd $folder
set status [catch {exec eqcheck --config job.yaml > out/run.log 2>@1} message options]
set channel [open out/run.log]
set log [read $channel]
close $channel
set code [expr {$status == 0 ? 0 : [lindex [dict get $options -errorcode] end]}]
set verdict "none"
set line "no verdict in out/run.log"
regexp -line {Verdict: ([A-Z-]+).*$} $log line verdict
puts "$unit [file tail $patch]: [string range $line [string first Verdict $line] end]"
foreach note [regexp -all -inline -line {\[eqcheck\] (?:diagnosis|Found difference)[^\n]*$} $log] {
    puts "  [string range $note 10 end]"
}
if {$code == 0 && $verdict eq "EQUIVALENT"} {
    exit 0
}
if {$code == 1 && $verdict eq "NOT-EQUIVALENT"} {
    exit 1
}
exit 2
