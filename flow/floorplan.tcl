source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# CELL AREA
# Flops are counted at the size of their scan twin, which they take before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu) / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is twice as wide as tall and the core sits inside it by the margin. The core area holds the macros
# and the cells at the starting utilization, counting the port and repair buffers of the first placement.
set core_area [expr {$macro_area + $placement_growth * $cell_area / $core_utilization}]
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
} else {
    # (a H - 2 mx)(H - 2 my) = core area, with a the aspect ratio
    set a $die_aspect
    set b [expr {-2.0 * ($core_margin_x + $a * $core_margin_y)}]
    set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set rows [expr {int(ceil(($die_height - 2 * $core_margin_y) / $row_height))}]
    set die_height [expr {$rows * $row_height + 2 * $core_margin_y}]
    set die_width [expr {$a * $die_height}]
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cell area %.0f um2, macro area %.0f um2" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area]

# TRACKS
# Metal1 to Metal5 on the cells' own grid. TopMetal1 keeps the kit's pitch and TopMetal2 gets none.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
flow_hook floorplan
save_stage 2_1_floorplan
