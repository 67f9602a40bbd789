# SCAN ENABLE TREE
# scan_en reaches every scan flop, clock gate and SRAM enable. It gets a balanced buffer tree by location,
# at most eight loads a buffer as the libraries allow, before repair sizes it; left to repair alone, it
# became a chain of buffers across the die.
proc load_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set box [[$iterm getInst] getBBox]; return [list [$box xCenter] [$box yCenter]] }
    list $x $y
}

# Splits loads into groups of at most limit, halving along the longer side of their bounding box.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex [load_position $load] 0 }]
    set ys [lmap load $loads { lindex [load_position $load] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap load $loads { list [lindex [load_position $load] $axis] $load }]
    set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]
}

proc buffer_tree {net cell limit prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    set level 0
    set count 0
    while {[llength $loads] > $limit} {
        set next {}
        foreach group [split_loads $loads $limit] {
            set name "${prefix}_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set branch [odb::dbNet_create $block $name]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            set xs {}
            set ys {}
            foreach load $group {
                lassign [load_position $load] x y
                lappend xs $x
                lappend ys $y
                $load disconnect
                $load connect $branch
            }
            $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr count
        }
        set loads $next
        incr level
    }
    global_connect
    puts "buffer tree: [$net getName] gets $count buffers in $level levels"
}

# The port's own buffer drives the loads.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [llength [$scan_enable getITerms]] == 1
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm X] getNet]
    }
}
buffer_tree $scan_enable sg13g2_buf_4 8 scan_en_tree
