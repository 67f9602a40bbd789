read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)

# ABSTRACT
# Every layer that the block uses is blocked over its whole outline, so the top routes around it.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    exit
}

# CONSTRAINTS
# The functional constraints without set_driving_cell, whose cell would be counted into every arc. Scan
# enable and test mode stay free, so that the view keeps the shift and reset bypass arcs. The 5% derates
# of the constraints act on the view's check arcs, and flow/derate_view.py puts them into its delay arcs.
set ::env(PTE_TEST_PORTS_FREE) 1
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Before the tree, each clock port drives a root buffer, as the tree's root will, so that the view's clock
    # pin has its load and limits. The clock then reaches the registers after its planned insertion delay.
    set block [ord::get_db_block]
    foreach {clock latency} $::env(VIEW_LATENCY) {
        set net [[$block findBTerm $clock] getNet]
        set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] view_root_$clock]
        set tree [odb::dbNet_create $block view_tree_$clock]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $tree
        }
        [$root findITerm A] connect $net
        [$root findITerm X] connect $tree
        set_clock_latency $latency [get_clocks $clock]
    }
    # The planned insertion is taken as it stands, without the derates of a tree that is not built yet.
    set_timing_derate -clock -early 1.0
    set_timing_derate -clock -late 1.0
}

# PARASITICS
# A routed block brings its extracted parasitics. A placed one is estimated, and the estimate is written out
# for the flat timing of the pair.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SPEF_IN) ne ""} {
    read_spef $::env(VIEW_SPEF_IN)
} else {
    estimate_parasitics -placement -spef_file $::env(VIEW_SPEF_OUT)
}

# TIMING VIEW
# This session holds one corner alone, because with several corners loaded every view takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name graupel_pte_$corner $::env(VIEW_LIB)

# CROSSINGS
# The resets and test ports are timed against clk_core, and their paths into clk_reg registers are bounded
# as crossings, without clock latency. The writer still takes the capturing register's insertion off the
# setup arc against clk_reg, and a top that bounds the crossing the same way never adds it back. For each
# such input, clock and edge, the worst path with its setup time is set here against the worst once each
# register's insertion is taken off, as the writer took it, with derates. flow/derate_view.py adds the
# difference back to the setup arc.
set channel [open $::env(VIEW_CROSSINGS) w]
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk_core clk_reg}} continue
    foreach clock [all_clocks] {
        set ends [find_timing_paths -from $port -to $clock -path_delay max]
        if {[llength $ends] == 0} continue
        set end [lindex $ends 0]
        if {![$end is_path_delay] || [$end target_clk_delay] != 0.0 || [$end target_clk_path] eq "NULL"} continue
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1]
            if {[llength $ends] == 0} continue
            set worst -1e9
            set netted -1e9
            foreach end $ends {
                set arc [expr {[$end data_arrival_time] + [$end margin]}]
                set worst [expr {max($worst, $arc)}]
                set netted [expr {max($netted, $arc - [[$end target_clk_path] arrival])}]
            }
            set insertion [sta::time_sta_ui [expr {$worst - $netted}]]
            puts $channel "[get_full_name $port] [get_name $clock] $edge [format %.5f $insertion]"
        }
    }
}
close $channel

# INSERTION AT THE PORTS
# flow/derate_view.py splits each arc into the insertion delay of the register behind the port and the rest.
# The insertion is read here, on the worst path from or to each port, without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set channel [open $::env(VIEW_INSERTION) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_reg}} continue
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max]
        set side endpoint
    } else {
        set ends [find_timing_paths -to $port -path_delay max]
        set side startpoint
    }
    if {[llength $ends] == 0} continue
    set inst [get_cells -of_objects [get_property [lindex $ends 0] $side]]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] == 1} { puts $channel "$name [format %.5f [get_property $clock_pin arrival_min]]" }
}
close $channel
