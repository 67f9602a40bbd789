# Every spare in the west third of the core loses its tie inputs, so the spare search no longer finds it.
# Logic cells at the west edge are then over 500 um from the nearest spare gate and spare flop.
set block [ord::get_db_block]
set core [$block getCoreArea]
set west [expr {[$core xMin] + [$core dx] / 3}]
set cut 0
dict for {name kind} [spare_cells $block] {
    if {$kind eq "tie"} continue
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 >= $west} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_net [$iterm getNet]]} { $iterm disconnect }
    }
    incr cut
}
puts [format "case: %d spare gates and flops west of x = %.1f um disconnected from their tie nets" $cut \
    [expr {$west / double([$block getDefUnits])}]]
