set flow_dir [file dirname [info script]]
set results $::env(PAIR_RESULTS)
set reports $::env(PAIR_REPORTS)
file mkdir $results $reports
source $flow_dir/settings.tcl

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(PAIR_MACRO_LEF)
}

# Reads the slow corner alone, or each named corner's libraries (PAIR_LIBS_SLOW, _TYP, _FAST) under its name.
proc read_libraries {corners} {
    if {[llength $corners] == 1} {
        foreach lib $::env(PAIR_LIBS_[string toupper $corners]) { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(PAIR_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
    }
}

# Reads one mode's constraints and stops on any warning from them, such as a name that matches nothing. Case
# analysis on an instance's pins only warns that the view cannot show gates that switch together, which is
# what a view is.
proc read_constraints {{mode func}} {
    set ::env(PAIR_TEST_PORTS_FREE) 1
    set sdc $::env(PAIR_SDC_[string toupper $mode])
    set log $::reports/read_sdc_$mode.log
    log_begin $log
    read_sdc $sdc
    log_end
    set channel [open $log]
    set warnings [regexp -all -line {^\[(WARNING (?!STA-3793)|ERROR )} [read $channel]]
    close $channel
    if {$warnings > 0} { error "constraints: $warnings warnings while reading $sdc, see $log" }
}

proc load_stage {name {corners slow} {mode func}} {
    read_libraries $corners
    read_db $::results/$name.odb
    set ::clock_tree_built [expr {[llength [get_cells -quiet feed_*]] > 0}]
    read_constraints $mode
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }
