set report $::env(CELL_AREA_REPORT)
set top $::env(TOP)
set failures {}
set lines {}

proc write_report {} {
    foreach failure $::failures { lappend ::lines "FAILED: $failure" }
    set channel [open $::report w]
    puts $channel [join $::lines \n]
    close $channel
    puts [join $::lines \n]
    if {[llength $::failures] > 0} { error "cell area: [llength $::failures] failures" }
    puts "cell area: passed"
}

# STAGES
# Each build gives its synthesis netlist and three layouts. CELL_AREA_STAGES may name other files, as
# label and path pairs, for the checks.
set stage_files {synthesis 1_synth.v placement 3_2_place.def {clock tree} 4_1_cts.def final 6_final.def}
proc build_stages {folder} {
    if {[info exists ::env(CELL_AREA_STAGES)] && $::env(CELL_AREA_STAGES) ne ""} { return $::env(CELL_AREA_STAGES) }
    set stages {}
    foreach {label file} $::stage_files { lappend stages $label [file join $folder $file] }
    return $stages
}

set builds [list build $::env(CELL_AREA_BUILD)]
if {[info exists ::env(CELL_AREA_BASE)] && $::env(CELL_AREA_BASE) ne ""} {
    set builds [list base $::env(CELL_AREA_BASE) {*}$builds]
}
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)]
foreach file $lefs {
    if {![file isfile $file]} { lappend failures "no $file" }
}
foreach {role folder} $builds {
    foreach {label file} [build_stages $folder] {
        if {![file isfile $file]} { lappend failures "no $file ($role, $label)" }
    }
}
if {[llength $failures] > 0} write_report
foreach lef $lefs { read_lef $lef }

# RULES
# The first rule that matches a cell gives its class. A rule tests the master's LEF type, the master's name
# or the instance's name, each by regular expression.
set classes {logic scan {clock gates} {port buffers} {reset trees} {repair buffers} {hold cells} {clock tree}
    ties {spare pool}}
set rules {
    physical type   {^CORE_(SPACER|ANTENNACELL|WELLTAP)$|^ENDCAP}   {fill, decap, antenna and tap cells}
    macros   type   {^BLOCK}                                        {SRAM macros}
    {spare pool} name {^spare_}                                     {spare clusters with their tie cells}
    {clock tree} name {^clkbuf_}                                    {the tree builder's buffers}
    {clock tree} name {^clk_core_}                                  {trunk, tap, SRAM and chain branches, pads}
    {clock tree} name {^clk_slew_}                                  {buffers added for the clock slew aim}
    {clock tree} name {_clock_buffer(_pad_[0-9]+_cell)?$}           {SRAM clock drivers and their pads}
    {hold cells} name {^(eco_)?hold_?[0-9]+$}                       {hold repair, in the flow and the ECO}
    {hold cells} master {^sg13g2_dlygate}                           {any other delay cell}
    scan     name   {^scan_en_tree_}                                {scan enable tree}
    scan     name   {^scan_(in|out)_[0-9]+_buffer$}                 {scan port buffers}
    scan     name   {^scan_tap_[0-9]+$}                             {scan taps off output-pin flops}
    ties     master {^sg13g2_tie(hi|lo)$}                           {tie cells of the netlist and their copies}
    {clock gates} master {^sg13g2_s?lgcp_}                          {clock gates}
    {port buffers} name {^(input|output)[0-9]+$}                    {port buffers}
    {reset trees} name {^reset_tree_}                               {reset trees and their roots}
    {repair buffers} name {^(rebuffer|load_slew|fanout|wire|split)[0-9]+$}     {buffers and inverters of the repairs}
    logic    name   {^remap[0-9]+$}                                 {gates that the setup repair rebuilt}
    logic    name   {^_[0-9]+_$}                                    {the netlist's gates}
    logic    name   {\.}                                            {the netlist's flops and named cells}
}

# A scan flop counts under logic at its plain twin's area, and its area over that twin counts under scan, so
# that logic stays comparable with the netlist, which has plain flops. Spare flops stay whole in the pool.
proc plain_twin {master} {
    if {![regexp {^sg13g2_s(dfrbpq?_[0-9]+)$} [$master getName] -> base]} { return "" }
    [ord::get_db] findMaster sg13g2_$base
}

proc master_area {master} { expr {[$master getWidth] * [$master getHeight] / 1e6} }

proc classify {inst} {
    set master [$inst getMaster]
    foreach {class kind pattern note} $::rules {
        switch $kind {
            type { set subject [$master getType] }
            master { set subject [$master getName] }
            name { set subject [$inst getName] }
        }
        if {[regexp -- $pattern $subject]} { return [list $class "$class: $note"] }
    }
    return {}
}

# Counts and areas of one stage, as a dict with keys class,cells class,area rule,cells and the
# unclassified cells.
proc measure_stage {file} {
    if {[ord::get_db_block] ne "NULL"} { odb::dbChip_destroy [[ord::get_db] getChip] }
    if {[file extension $file] eq ".v"} {
        read_verilog $file
        link_design $::top
    } else {
        read_def $file
    }
    set found [dict create unclassified {} total 0.0 flops 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        set match [classify $inst]
        if {[llength $match] == 0} {
            dict lappend found unclassified "[$inst getName] ([$master getName])"
            continue
        }
        lassign $match class rule
        dict incr found "$rule,cells"
        dict incr found "$class,cells"
        if {$class ni {physical macros}} { dict set found total [expr {[dict get $found total] + $area}] }
        set twin [expr {$class eq "logic" ? [plain_twin $master] : ""}]
        if {$twin ne "" && $twin ne "NULL"} {
            set plain [master_area $twin]
            dict set found "scan,area" [expr {[dict_value $found "scan,area"] + $area - $plain}]
            dict incr found flops
            set area $plain
        }
        dict set found "$class,area" [expr {[dict_value $found "$class,area"] + $area}]
    }
    return $found
}

proc dict_value {values key} {
    if {[dict exists $values $key]} { return [dict get $values $key] }
    return 0
}

# MEASURE
set results {}
foreach {role folder} $builds {
    foreach {label file} [build_stages $folder] {
        set found [measure_stage $file]
        set cells 0
        set area 0.0
        foreach class $classes {
            incr cells [dict_value $found "$class,cells"]
            set area [expr {$area + [dict_value $found "$class,area"]}]
        }
        dict set found cells $cells
        dict set found area $area
        dict set results $role $label $found

        set missed [dict get $found unclassified]
        if {[llength $missed] > 0} {
            lappend failures "$role $label: [llength $missed] cells unclassified, first [lrange $missed 0 4]"
        }
        if {$cells == 0} { lappend failures "$role $label: no cells in $file" }
        if {abs($area - [dict get $found total]) > 0.01} {
            lappend failures [format "%s %s: classes add up to %.2f um2, the cells to %.2f um2" $role $label \
                $area [dict get $found total]]
        }
    }
}

# TABLES
proc stage_labels {} { lmap {label file} [build_stages $::env(CELL_AREA_BUILD)] { set label } }
set stages [stage_labels]
set rule_width [tcl::mathfunc::max 16 {*}[lmap {class kind pattern note} $rules { string length "$class: $note" }]]

lappend lines "cell area by class, $::env(CELL_AREA_BUILD)" ""
set header [format "%-16s" class]
foreach stage $stages { append header [format " %19s" $stage] }
lappend lines $header
set header [format "%-16s" ""]
foreach stage $stages { append header [format " %7s %11s" cells um2] }
lappend lines $header
proc class_row {role label key} {
    set row [format "%-16s" $label]
    foreach stage [stage_labels] {
        set found [dict get $::results $role $stage]
        set cells [expr {$key eq "total" ? [dict get $found cells] : [dict_value $found "$key,cells"]}]
        set area [expr {$key eq "total" ? [dict get $found area] : [dict_value $found "$key,area"]}]
        append row [format " %7d %11.1f" $cells $area]
    }
    return $row
}
foreach class $classes { lappend lines [class_row build $class $class] }
lappend lines [class_row build "cell area" total]
lappend lines "" "Reported apart, not in the cell area:"
lappend lines [class_row build "physical only" physical]
lappend lines [class_row build "macros" macros]
set row [format "%-16s" unclassified]
foreach stage $stages { append row [format " %7d %11s" [llength [dict get $results build $stage unclassified]] ""] }
lappend lines $row
set row [format "%-16s" "scan flops"]
foreach stage $stages { append row [format " %7d %11s" [dict get $results build $stage flops] ""] }
lappend lines $row "" \
    "Scan is each scan flop's area over its plain twin's (the flops are counted under logic at the twin's area)," \
    "with the scan enable tree, the scan port buffers and the scan taps."

lappend lines "" "Cells by rule, first match wins:" ""
set header [format "%-${rule_width}s" rule]
foreach stage $stages { append header [format " %10s" $stage] }
lappend lines $header
set listed {}
foreach {class kind pattern note} $rules {
    set rule "$class: $note"
    if {$rule in $listed} continue
    lappend listed $rule
    set row [format "%-${rule_width}s" $rule]
    foreach stage $stages { append row [format " %10d" [dict_value [dict get $results build $stage] "$rule,cells"]] }
    lappend lines $row
}

# COMPARISON
if {[dict exists $results base]} {
    lappend lines "" "Against $::env(CELL_AREA_BASE) (base), um2:"
    foreach stage $stages {
        lappend lines "" $stage [format "%-16s %10s %11s %7s %11s %11s %7s" class "base cells" "base um2" cells um2 change %]
        foreach class [concat $classes total] {
            set old [dict get $results base $stage]
            set new [dict get $results build $stage]
            if {$class eq "total"} {
                set values [list [dict get $old cells] [dict get $old area] [dict get $new cells] [dict get $new area]]
                set label "cell area"
            } else {
                set values [lmap {found key} [list $old cells $old area $new cells $new area] {
                    dict_value $found "$class,$key"
                }]
                set label $class
            }
            lassign $values old_cells old_area new_cells new_area
            set change [expr {$new_area - $old_area}]
            set percent [expr {$old_area > 0 ? [format "%+.1f" [expr {100.0 * $change / $old_area}]] : "-"}]
            lappend lines [format "%-16s %10d %11.1f %7d %11.1f %+11.1f %7s" $label $old_cells $old_area \
                $new_cells $new_area $change $percent]
        }
    }
}
write_report
