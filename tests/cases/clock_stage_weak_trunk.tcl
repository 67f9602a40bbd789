# The buffer with the widest output net on the way from the clk_core port to the register tap and the SRAM
# pins becomes a sg13g2_buf_1, which leaves the pins of that net far over the clock stage's slew aim.
set block [ord::get_db_block]
set widest ""
set widest_span 0
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst findITerm X] eq "NULL"} continue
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
        if {![string match *clk_core_tap_buffer [$inst getName]]} { lappend nets $out }
    }
}
if {$widest eq ""} { error "case: no buffer below the clk_core port" }
puts [format "case: %s (%s) becomes a sg13g2_buf_1, its net spans %.0f um" [$widest getName] \
    [[$widest getMaster] getName] [expr {$widest_span / double([$block getDefUnits])}]]
$widest swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
