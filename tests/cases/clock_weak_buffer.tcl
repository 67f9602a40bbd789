# The buffer whose output net spans the widest box on the way from the clk_core port becomes a sg13g2_buf_1,
# which leaves the pins of that net far over the clock slew limit at the slow corner.
set block [ord::get_db_block]
set widest ""
set widest_span 0
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        set xs {}
        set ys {}
        foreach pin [$out getITerms] {
            lassign [$pin getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $widest_span} {
            set widest $inst
            set widest_span $span
        }
        lappend nets $out
    }
}
puts [format "case: %s (%s) becomes a sg13g2_buf_1, its net spans %.0f um" [$widest getName] \
    [[$widest getMaster] getName] [expr {$widest_span / double([$block getDefUnits])}]]
$widest setDoNotTouch false
$widest swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
