source [file join [file dirname [info script]] load.tcl]

read_views
read_libraries slow
read_verilog $::env(PAIR_NETLIST)
link_design graupel_pair
set ::clock_tree_built 0
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# MACRO SIZE
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set channels [$inst getName] $inst }
}
if {[lsort [dict keys $channels]] ne {u_ch0 u_ch1}} {
    error "floorplan: expected the blocks u_ch0 and u_ch1, found [dict keys $channels]"
}
set master [[dict get $channels u_ch0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

# OUTLINE
# The core holds both macros, stacked without a gap, and a margin on each side. The die adds the ring band.
set core_width [expr {ceil(($margin_west + $macro_width + $margin_east) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($margin_south + 2 * $macro_height + $margin_north) / $row_height - 1e-6) * $row_height}]
set core_x0 $ring_band_x
set core_y0 $ring_band_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $ring_band_x}]
set die_height [expr {$core_y1 + $ring_band_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, macro %.2f x %.2f um" \
    $die_width $die_height $core_width $core_height $macro_width $macro_height]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# u_ch0 sits under the north margin and u_ch1 directly under it, so that u_ch0's cho_ pins touch u_ch1's
# chi_ pins. Both keep R0, which puts their clock pins at the same x. The rows' rounding goes to the south
# margin: with the top edge on a row, the first row above u_ch0, where the chi_ inputs' hold cells stand, keeps
# both rails on the margin's straps (a top edge 1.62 um off the rows left its VDD rail without a via and the
# pair at 0.42% of static drop).
set macro_x [expr {$core_x0 + $margin_west}]
set macro_y [expr {$core_y1 - $margin_north - 2 * $macro_height}]
place_macro -macro_name u_ch1 -location [list $macro_x $macro_y] -orientation R0 -exact
place_macro -macro_name u_ch0 -location [list $macro_x [expr {$macro_y + $macro_height}]] -orientation R0 -exact
foreach name {u_ch0 u_ch1} { [dict get $channels $name] setPlacementStatus FIRM }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pins.tcl
save_stage 2_1_floorplan
