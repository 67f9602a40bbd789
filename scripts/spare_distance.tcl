source [file join [file dirname [info script]] spares.tcl]

set limit 120.0                         ;# um, logic cell to the nearest spare gate and spare flop
set bin_size 100.0                      ;# um

set lines {}
set failures {}

proc write_report {} {
    foreach failure $::failures { lappend ::lines "FAILED: $failure" }
    set channel [open $::env(SPARE_REPORT) w]
    puts $channel [join $::lines \n]
    close $channel
    puts [join $::lines \n]
    if {[llength $::failures] > 0} { error "spare distance: [llength $::failures] failures" }
    puts "spare distance: passed"
}

# INPUTS
set layout $::env(SPARE_LAYOUT)
set views {}
if {[file extension $layout] ne ".odb"} {
    set views [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS) {*}$::env(LIB_SLOW)]
}
foreach file [list $layout {*}$views] {
    if {![file isfile $file]} { lappend failures "no $file" }
}
lappend lines "layout $layout"
if {[llength $failures] > 0} write_report

# The kit's LEF gives the flops' clock pins USE SIGNAL. Reading the Liberty ahead of the DEF marks them as
# clock pins, which the spare search needs to accept a spare flop's clock on a tree net.
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    foreach lib $::env(LIB_SLOW) { read_liberty $lib }
    read_def $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} { source $::env(SPARE_CASE) }

# SPARES AND LOGIC CELLS
set spares [spare_cells $block]
set core [$block getCoreArea]
set origin_x [expr {[$core xMin] / $dbu}]
set origin_y [expr {[$core yMin] / $dbu}]
set logic {}
set functions {}
set placed {gate 0 flop 0 tie 0}
set unplaced_logic 0
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    set is_placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
    if {[dict exists $spares $name]} {
        set kind [dict get $spares $name]
        dict incr functions [$master getName]
        if {!$is_placed} continue
        dict incr placed $kind

        # Spares are grouped by the tie net on their inputs, a tie cell by the net it drives.
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal] && [tie_net $net]} {
                lappend nets [$net getName]
            }
        }
        foreach net [lsort -unique $nets] { dict lappend groups $net $kind }
        if {$kind eq "tie"} continue
        set i [expr {int(($x - $origin_x) / $bin_size)}]
        set j [expr {int(($y - $origin_y) / $bin_size)}]
        lappend bins($kind,$i,$j) $x $y $name
    } elseif {[$master getName] ni $::spare_tie_masters} {
        if {$is_placed} { lappend logic $name $x $y } else { incr unplaced_logic }
    }
}

# CLUSTERS AND FUNCTIONS
set clusters {gate 0 flop 0}
set sizes {gate {} flop {}}
dict for {net kinds} $groups {
    foreach kind {gate flop} {
        set count [llength [lsearch -all -exact $kinds $kind]]
        if {$count > 0} {
            dict incr clusters $kind
            dict lappend sizes $kind $count
        }
    }
}
lappend lines [format "logic cells    %d placed, %d unplaced (fillers, antenna diodes, tie cells and spares left out)" \
    [expr {[llength $logic] / 3}] $unplaced_logic]
lappend lines [format "spares         %d found by connection, %d gates, %d flops and %d tie cells placed" \
    [dict size $spares] [dict get $placed gate] [dict get $placed flop] [dict get $placed tie]]

# Cells of the pool that a change has put to use are logic cells now, and the pool left is what is measured.
set in_use [pool_cells_in_use $block $spares]
set used_counts {gate 0 flop 0 tie 0}
dict for {name kind} $in_use { dict incr used_counts $kind }
lappend lines [format "in use         gate %d, flop %d, tie %d (cells of the pool that are spares no more)" \
    [dict get $used_counts gate] [dict get $used_counts flop] [dict get $used_counts tie]]
foreach name [lrange [lsort [dict keys $in_use]] 0 19] {
    set master [[$block findInst $name] getMaster]
    lappend lines [format "  %-20s %-20s %s" $name [$master getName] [dict get $in_use $name]]
}
if {[dict size $in_use] > 20} { lappend lines "  and [expr {[dict size $in_use] - 20}] more" }
foreach kind {gate flop} {
    set counts [lsort -integer [dict get $sizes $kind]]
    set range [expr {[llength $counts] ? "[lindex $counts 0] to [lindex $counts end] each" : "none"}]
    lappend lines [format "clusters       %d by tie net with spare %ss, %s" [dict get $clusters $kind] $kind $range]
}
lappend lines "spares left by function"
if {[dict size $functions] == 0} { lappend lines "  none" }
foreach master [lsort [dict keys $functions]] {
    lappend lines [format "  %-20s %4d" $master [dict get $functions $master]]
}
if {[llength $logic] == 0} { lappend failures "no placed logic cells" }

# NEAREST SPARES
set columns [expr {int(ceil([$core dx] / $dbu / $bin_size)) + 1}]
set rows [expr {int(ceil([$core dy] / $dbu / $bin_size)) + 1}]
set rings [expr {max($columns, $rows)}]

# Searches the bins ring by ring around the cell's own bin. Once the nearest spare so far is within r bins, no
# spare beyond ring r can be nearer.
proc nearest {kind x y} {
    set i [expr {int(($x - $::origin_x) / $::bin_size)}]
    set j [expr {int(($y - $::origin_y) / $::bin_size)}]
    set best Inf
    set best_name ""
    for {set r 0} {$r <= $::rings} {incr r} {
        for {set di -$r} {$di <= $r} {incr di} {
            set step [expr {abs($di) == $r ? 1 : 2 * $r}]
            for {set dj -$r} {$dj <= $r} {incr dj $step} {
                set key $kind,[expr {$i + $di}],[expr {$j + $dj}]
                if {![info exists ::bins($key)]} continue
                foreach {sx sy name} $::bins($key) {
                    set distance [expr {hypot($sx - $x, $sy - $y)}]
                    if {$distance < $best} {
                        set best $distance
                        set best_name $name
                    }
                }
            }
        }
        if {$best <= $r * $::bin_size} break
    }
    list $best $best_name
}

foreach kind {gate flop} {
    if {[dict get $placed $kind] == 0} {
        lappend failures "no placed spare $kind"
        continue
    }
    set sum 0.0
    set worst -1.0
    foreach {name x y} $logic {
        lassign [nearest $kind $x $y] distance spare
        set sum [expr {$sum + $distance}]
        if {$distance > $worst} {
            set worst $distance
            set worst_cell [list $name $x $y $spare]
        }
    }
    if {$worst < 0} continue
    lassign $worst_cell name x y spare
    lappend lines [format "spare %-5s     mean %.1f um, worst %.1f um (limit %.0f um) from %s at (%.1f, %.1f) um to %s" \
        $kind [expr {$sum / ([llength $logic] / 3)}] $worst $limit $name $x $y $spare]
    if {$worst > $limit} {
        lappend failures [format "spare %s %.1f um from %s, over %.0f um" $kind $worst $name $limit]
    }
}

write_report
