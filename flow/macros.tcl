# MACRO PLACEMENT
# Capture buffers on the north edge and the template on the south edge face their pins to the middle band.
# Each ring pair sits on its edge with its outer bank's pins facing a channel and its inner bank's pins facing
# the band between the pairs.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set captures [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set templates [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set rings [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $captures] != 2 || [llength $templates] != 1 || [llength $rings] != 4} {
    error "macros: expected 2 capture, 1 template and 4 ring banks, found\
        [llength $captures], [llength $templates] and [llength $rings]"
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# capture buffers and template, flush with the west edge
lassign [macro_size [lindex $captures 0]] capture_width capture_height
lassign [macro_size [lindex $templates 0]] template_width template_height
put_macro [lindex $captures 0] $core_x0 [expr {$core_y1 - $capture_height}] R0
set capture1_x [expr {$core_x0 + $capture_width + 2 * $macro_halo}]
put_macro [lindex $captures 1] $capture1_x [expr {$core_y1 - $capture_height}] R0
put_macro [lindex $templates 0] $core_x0 $core_y0 MX

# chain channel, on the site grid, at its share of the width or right after the west macros' halos
set west_end [expr {max($capture1_x + $capture_width, $core_x0 + $template_width) + $macro_halo}]
set channel_x [expr {$core_x0 + round($chain_channel_share * $core_width / $site_width) * $site_width}]
set channel_x [expr {max($channel_x, ceil($west_end / $site_width) * $site_width)}]
set channel_x1 [expr {$channel_x + $chain_channel}]

# ring pairs, each bank's far edge flush with the core
lassign [macro_size [lindex $rings 0]] ring_width ring_height
set ring_x [expr {$channel_x1 + $macro_halo}]
set ring0_y [expr {$core_y1 - $ring_height}]
set ring1_y [expr {$ring0_y - $ring_channel - $ring_height}]
set ring2_y [expr {$core_y0 + $ring_height + $ring_channel}]
put_macro [lindex $rings 0] $ring_x $ring0_y R0
put_macro [lindex $rings 1] $ring_x $ring1_y R0
put_macro [lindex $rings 2] $ring_x $ring2_y MX
put_macro [lindex $rings 3] $ring_x $core_y0 MX
set east_x [expr {$ring_x + $ring_width + $macro_halo}]
if {$ring1_y - $macro_halo < $ring2_y + $ring_height + $macro_halo} {
    error "macros: the core is too low for two ring pairs and their channels"
}
if {$core_x1 - $east_x < $east_region_min} {
    error [format "macros: east region %.2f um wide, under %.2f um" [expr {$core_x1 - $east_x}] $east_region_min]
}
puts [format "macros: chain channel %.2f to %.2f um, rings %.2f to %.2f um, east region from %.2f um" \
    $channel_x $channel_x1 $ring_x [expr {$ring_x + $ring_width}] $east_x]

# HALOS AND CHANNEL MOUTHS
# Rows are cut under each macro and its halo. Soft blockages at both ends of each ring channel keep the
# placer from filling the mouths through which the outer banks' nets leave.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set dbu [$block getDefUnits]
foreach {upper lower} [list [lindex $rings 0] [lindex $rings 1] [lindex $rings 2] [lindex $rings 3]] {
    set y0 [[$lower getBBox] yMax]
    set y1 [[$upper getBBox] yMin]
    foreach x [list $ring_x [expr {$ring_x + $ring_width - $mouth_depth}]] {
        set mouth [odb::dbBlockage_create $block [expr {round($x * $dbu)}] $y0 \
            [expr {round(($x + $mouth_depth) * $dbu)}] $y1]
        $mouth setSoft
    }
}
