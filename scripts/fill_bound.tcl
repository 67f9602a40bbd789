source [file join [file dirname [info script]] .. flow load.tcl]
source $flow_dir/eco_procs.tcl

# LIMITS
set setup_least {func 0.10 shift 0.0}  ;# at slow, by mode
set hold_least 0.05                     ;# at fast, the ECO stage's 0.08 ns less the 0.03 ns it holds back for fill

# Worst path of a scene as start, end and slack.
proc worst_path {side scene} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 2]} {
            set worst [list [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] $slack]
        }
    }
    if {$worst eq ""} { error "fill bound: no $side path at $scene" }
    return $worst
}

# Extracts the DEF as sign-off does and times every scene with the constraints read over its parasitics.
proc time_layout {def} {
    read_signoff_parasitics $def $::lefs
    read_signoff_constraints $::constraints
    worst_slacks
}

# FINAL LAYOUT
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
foreach lib $::env(LIB_FAST) { read_liberty $lib }
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} { error "fill bound: no fill shape in $::env(FILL_DB)" }

# Sign-off holds scan_en and test_mode in its modes, so the flow's free test ports are off here.
unset -nocomplain ::env(PTE_TEST_PORTS_FREE)
define_signoff_scenes [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)]
set constraints [dict create func constraints/$::env(TOP).func.sdc shift constraints/$::env(TOP).shift.sdc]

# AS BUILT
# The extraction reads no fill, so this is the layout as sign-off times it.
write_def $results/6_final.def
set built [time_layout $results/6_final.def]

# FILL AS GROUND
# Each fill shape becomes a VSS wire, which the extraction does read. Grounded fill couples more than floating
# fill, so the timing here bounds the fill's effect.
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    odb::dbFill_destroy $fill
}
write_def $results/6_final_grounded.def
set grounded [time_layout $results/6_final_grounded.def]

# A test case may change cells on the grounded layout once it is extracted, so that the wires stay sound.
if {[info exists ::env(FILL_CASE)] && $::env(FILL_CASE) ne ""} {
    source $::env(FILL_CASE)
    set grounded [worst_slacks]
}

# VERDICT
set lines [list "layout $::env(FILL_DB), [llength $fills] fill shapes grounded"]
set failures 0
foreach scene $scenes {
    if {[string match *_slow $scene]} {
        set check setup
        set side max
        set least [dict get $setup_least [lindex [split $scene _] 0]]
    } else {
        set check hold
        set side min
        set least $hold_least
    }
    set slack [dict get $grounded $scene $check]
    set verdict [expr {$slack < $least ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr failures }
    lassign [worst_path $side $scene] start end
    lappend lines [format "%s %s %s %+.4f ns (at least %.2f), %s to %s" $verdict $check $scene $slack $least $start $end]
}

# REPORT
set channel [open $reports/fill_bound.txt w]
puts $channel [join $lines \n]
puts $channel "\nas built against fill grounded"
write_slack_table $channel $built $grounded
close $channel
puts [exec cat $reports/fill_bound.txt]
if {$failures > 0} { error "fill bound: $failures failures" }
puts "fill bound: passed"
