# READ DATA REGIONS
# Each wrapper registers its macro's read data, and the slow-corner access takes most of the clock, so the wire
# from a data output to its register must stay short. The registers that a macro's outputs drive are fenced
# into a region of rows along its pin edge, just outside the halo. The region runs the length of the output
# pins, half a register or half a row further at each end, and is as deep as the registers need at
# read_region_density, but at least one register wide.
proc read_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
                lappend registers [$load getInst] $iterm
            }
        }
    }
    return $registers
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_step [$site getHeight]
set site_step [$site getWidth]
set row_base [$core yMin]
set site_base [$core xMin]

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers [read_registers $macro]
    if {[llength $registers] == 0} continue

    # pin span and register area
    set area 0.0
    set width 0
    set xs {}
    set ys {}
    foreach {register pin} $registers {
        set master [$register getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        set width [expr {max($width, [$master getWidth])}]
        set box [$pin getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set box [$macro getBBox]

    # region on whole rows and sites
    if {$x1 - $x0 > $y1 - $y0} {
        set x0 [expr {$site_base + (max($x0 - $width / 2, [$core xMin]) - $site_base) / $site_step * $site_step}]
        set x1 [expr {$site_base + (min($x1 + $width / 2, [$core xMax]) - $site_base + $site_step - 1) / $site_step * $site_step}]
        set depth [expr {int(ceil($area / $read_region_density / ($x1 - $x0) / $row_step)) * $row_step}]
        if {$y0 > [$box yCenter]} {
            set y0 [expr {$row_base + ([$box yMax] + $halo - $row_base + $row_step - 1) / $row_step * $row_step}]
            set y1 [expr {$y0 + $depth}]
        } else {
            set y1 [expr {$row_base + ([$box yMin] - $halo - $row_base) / $row_step * $row_step}]
            set y0 [expr {$y1 - $depth}]
        }
    } else {
        set y0 [expr {$row_base + ($y0 - $row_step / 2 - $row_base) / $row_step * $row_step}]
        set y1 [expr {$row_base + ($y1 + $row_step / 2 - $row_base + $row_step - 1) / $row_step * $row_step}]
        set depth [expr {max($width, round($area / $read_region_density / ($y1 - $y0)))}]
        set depth [expr {($depth + $site_step - 1) / $site_step * $site_step}]
        if {$x0 > [$box xCenter]} {
            set x0 [expr {$site_base + ([$box xMax] + $halo - $site_base + $site_step - 1) / $site_step * $site_step}]
            set x1 [expr {$x0 + $depth}]
        } else {
            set x1 [expr {$site_base + ([$box xMin] - $halo - $site_base) / $site_step * $site_step}]
            set x0 [expr {$x1 - $depth}]
        }
    }
    set name "read_registers_[string map {. _} [$macro getName]]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $block $name]
    $region addGroup $group

    # With the fence alone the placer gathered the registers towards the middle of each region, after their
    # gated clock and the half select, up to 190 um from their pins. The weight on each output net keeps every
    # register at its own pin.
    foreach {register pin} $registers {
        $group addInst $register
        [$pin getNet] setWeight $read_net_weight
    }
    puts [format "read registers: %s, %d in %.2f x %.2f um at (%.2f, %.2f), %.0f%% of its rows" [$macro getName] \
        [expr {[llength $registers] / 2}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {100.0 * $area / ($x1 - $x0) / ($y1 - $y0)}]]
}
