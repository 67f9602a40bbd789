set ::eco_dir [file dirname [info script]]

# Every mode is timed at each corner in a mode of its own, so that its port delays count from that corner's
# mean clock arrival, as in sign-off's sessions of one mode and one corner. The argument gives each corner's
# libraries.
proc define_signoff_scenes {libraries} {
    set ::scenes {}
    foreach mode {func shift} {
        dict for {corner files} $libraries {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $files
            lappend ::scenes ${mode}_$corner
        }
    }
}

proc scenes_at {corner} { lsearch -all -inline $::scenes *_$corner }

# The layout tool's own extraction reads about 4% more capacitance than sign-off's, and 0.12 ns less setup
# slack at the slow corner of graupel_pte. The layout is therefore extracted by OpenROAD from its DEF, as
# sign-off does, and each corner's capacitance is scaled as sign-off scales it.
proc read_signoff_parasitics {def lefs} {
    file mkdir $::results/eco
    set nominal $::results/eco/nominal.spef
    exec env EXTRACT_DEF=$def EXTRACT_LEFS=$lefs EXTRACT_SPEF=$nominal openroad -no_splash -no_init \
        -threads $::env(THREADS) -exit $::eco_dir/extract.tcl > $::reports/eco_extract.log 2>@1
    foreach corner {slow fast} {
        exec python3 scripts/spef_corner.py $nominal $::results/eco/$corner.spef \
            --factor $::eco_capacitance_factor($corner) >@ stdout
    }
    foreach scene $::scenes {
        read_spef -corner $scene $::results/eco/[lindex [split $scene _] end].spef
    }
}

# Reads each mode's constraints into its scenes, with the clock trees built and the parasitics in place.
proc read_signoff_constraints {files} {
    set ::clock_tree_built 1
    foreach scene $::scenes {
        read_sdc -mode $scene [dict get $files [lindex [split $scene _] 0]]
    }
}

# Worst setup and hold slack of every scene, as a dict. A scene without a slack stops the stage.
proc worst_slacks {} {
    set slacks {}
    foreach scene $::scenes {
        foreach {check side} {setup max hold min} {
            set slack [worst_slack -$side -scene $scene]
            if {$slack eq "" || abs($slack) > 1e3} { error "eco: no $check slack at $scene" }
            dict set slacks $scene $check $slack
        }
    }
    return $slacks
}

# Endpoints whose slack in the given scenes lies under the margin, as pin names.
proc endpoints_under {side scenes margin} {
    set pins {}
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max [expr {$margin - 1e-6}] \
            -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [$path pin]]
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}

# The pins on every signal net, as a dict, to find the nets that an edit changed.
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $found
}

proc write_slack_table {channel before {after {}}} {
    if {$after eq ""} {
        puts $channel "\nworst slack (ns)     setup    hold"
        foreach scene $::scenes {
            puts $channel [format "%-16s %8.3f %7.3f" $scene [dict get $before $scene setup] [dict get $before $scene hold]]
        }
        return
    }
    puts $channel "\nworst slack (ns)     setup before   after    hold before   after"
    foreach scene $::scenes {
        puts $channel [format "%-16s %12.3f %8.3f %12.3f %8.3f" $scene [dict get $before $scene setup] \
            [dict get $after $scene setup] [dict get $before $scene hold] [dict get $after $scene hold]]
    }
}

# Copies the routed database to the ECO's stage unchanged, and says so in the report.
proc write_through {from to slacks} {
    puts "eco: nothing to fix, $from written through unchanged as $to"
    foreach kind {odb def} {
        file copy -force $::results/$from.$kind $::results/$to.$kind
        file mtime $::results/$to.$kind [clock seconds]
    }
    set channel [open $::reports/eco.txt w]
    puts $channel "nothing to fix: every endpoint meets the setup margin at slow and the hold margin at fast,\
        so $to is $from unchanged"
    puts $channel "no repair ran: no cell was added, removed, resized or moved, and no net was rerouted"
    write_slack_table $channel $slacks
    close $channel
}

proc router_markers {report} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}
