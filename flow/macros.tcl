# MACRO PLACEMENT
# The ring's four banks stand east of the chain channel, and the capture and template macros fill the west
# side, each in the arrangement that the settings name. Positions are derived from the
# core, the macro sizes and the settings, so a new outline moves them without edits.
proc macro_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "macros: no macro $name" }
    return $inst
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lower left corner in the orientation given, on the next site in x. A turned macro's size is swapped by the
# caller.
proc put_macro {inst x y orient} {
    set x [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
    set y [expr {round($y * 200.0) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# A turned macro's pins lie on a vertical edge and are reached along the horizontal tracks of Metal3. The macro
# is moved up by the fraction of a track pitch that puts a track inside the most pins.
proc align_pins_to_tracks {inst} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer Metal3]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridY] first second
    set pitch [expr {$second - $first}]
    set dbu [$block getDefUnits]
    set margin [expr {round(0.02 * $dbu)}]
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend spans [list [$box yMin] [$box yMax]]
    }
    set step [expr {round(0.005 * $dbu)}]
    set best_shift 0
    set best_count -1
    for {set shift 0} {$shift < $pitch} {incr shift $step} {
        set count 0
        foreach span $spans {
            lassign $span y0 y1
            set track [expr {$first + int(ceil(double($y0 + $shift + $margin - $first) / $pitch)) * $pitch}]
            if {$track <= $y1 + $shift - $margin} { incr count }
        }
        if {$count > $best_count} {
            set best_shift $shift
            set best_count $count
        }
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $best_shift}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %s up %.3f um, a Metal3 track in %d of %d pins" [$inst getName] \
        [expr {$best_shift / double($dbu)}] $best_count [llength $spans]]
}

# Named regions of the core for the placement reports, as x0 y0 x1 y1 in um
set floorplan_regions {}
proc add_region {name x0 y0 x1 y1} {
    lappend ::floorplan_regions [list $name $x0 $y0 $x1 $y1]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

set capture_lower [list [macro_named u_cap0.u_macro_lower] [macro_named u_cap1.u_macro_lower]]
set capture_upper [list [macro_named u_cap0.u_macro_upper] [macro_named u_cap1.u_macro_upper]]
set template_lower [macro_named u_tmpl.u_macro_lower]
set template_upper [macro_named u_tmpl.u_macro_upper]
set rings [lmap i {0 1 2 3} { macro_named u_ring$i.u_macro }]
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != 10} { error "macros: expected 10 macros, found $macro_count" }
lassign [macro_size [lindex $capture_lower 0]] capture_width capture_height
lassign [macro_size $template_lower] template_width template_height
lassign [macro_size [lindex $rings 0]] ring_width ring_height

# RING AND CHAIN CHANNEL
# Placed from the east edge inwards, so the west side takes what the outline leaves. In pairs, two pairs stand on
# the north and south edges, each outer bank facing a channel of its own and the inner banks facing the band
# between the pairs. In shared, both banks of a pair face one channel and the pairs stand back to back. In
# turned, the four banks stand turned by 90 degrees in the middle of the core, two by two facing a channel.
set east_x [expr {$core_x1 - $east_region_width}]
set mouths {}
set ring_regions {}
switch -- $ring_arrangement {
    pairs - shared {
        set ring_x [expr {$east_x - $macro_side_halo - $ring_width}]
        set ring_x [expr {$core_x0 + floor(($ring_x - $core_x0) / $site_width) * $site_width}]
        set ring_x1 [expr {$ring_x + $ring_width}]
        set channel_x1 [expr {$ring_x - $macro_side_halo}]
    }
    turned {
        set ring_group_width [expr {4 * $ring_height + 2 * $ring_channel + 2 * $macro_side_halo + 3 * $site_width}]
        set ring_x [expr {$east_x - $macro_side_halo - $ring_group_width}]
        set ring_x [expr {$core_x0 + floor(($ring_x - $core_x0) / $site_width) * $site_width}]
        set ring_x1 [expr {$ring_x + $ring_group_width}]
        set channel_x1 [expr {$ring_x - $macro_side_halo}]
    }
    default { error "macros: no ring arrangement $ring_arrangement" }
}
set channel_x [expr {$channel_x1 - $chain_channel}]
set west_limit [expr {$channel_x - $macro_side_halo}]

switch -- $ring_arrangement {
    pairs {
        set ring0_y [expr {$core_y1 - $ring_height}]
        set ring1_y [expr {$ring0_y - $ring_channel - $ring_height}]
        set ring2_y [expr {$core_y0 + $ring_height + $ring_channel}]
        put_macro [lindex $rings 0] $ring_x $ring0_y R0
        put_macro [lindex $rings 1] $ring_x $ring1_y R0
        put_macro [lindex $rings 2] $ring_x $ring2_y MX
        put_macro [lindex $rings 3] $ring_x $core_y0 MX
        if {$ring1_y - $macro_pin_halo < $ring2_y + $ring_height + $macro_pin_halo} {
            error "macros: the core is too low for two ring pairs and their channels"
        }
        lappend mouths [list [lindex $rings 1] [lindex $rings 0] x] [list [lindex $rings 3] [lindex $rings 2] x]
        lappend ring_regions \
            [list "ring channels" $channel_x1 [expr {$ring1_y + $ring_height}] $east_x $ring0_y] \
            [list "ring channels" $channel_x1 [expr {$core_y0 + $ring_height}] $east_x $ring2_y] \
            [list "band between the ring pairs" $channel_x1 [expr {$ring2_y + $ring_height}] $east_x $ring1_y] \
            [list "ring rows beside the macros" $channel_x1 $ring0_y $east_x $core_y1] \
            [list "ring rows beside the macros" $channel_x1 $ring1_y $east_x [expr {$ring1_y + $ring_height}]] \
            [list "ring rows beside the macros" $channel_x1 $ring2_y $east_x [expr {$ring2_y + $ring_height}]] \
            [list "ring rows beside the macros" $channel_x1 $core_y0 $east_x [expr {$core_y0 + $ring_height}]]
    }
    shared {
        # The channels take the height that the banks and their backs leave, split evenly and kept to rows.
        set shared_channel [expr {floor(($core_height - 4 * $ring_height - 2 * $macro_side_halo) / 2.0 / $row_height) * $row_height}]
        set ring0_y [expr {$core_y1 - $ring_height}]
        set ring1_y [expr {$ring0_y - $shared_channel - $ring_height}]
        set ring2_y [expr {$core_y0 + $ring_height + $shared_channel}]
        put_macro [lindex $rings 0] $ring_x $ring0_y R0
        put_macro [lindex $rings 1] $ring_x $ring1_y MX
        put_macro [lindex $rings 2] $ring_x $ring2_y R0
        put_macro [lindex $rings 3] $ring_x $core_y0 MX
        if {$ring1_y - 2 * $macro_side_halo < $ring2_y + $ring_height} {
            error "macros: the core is too low for two ring pairs back to back"
        }
        lappend mouths [list [lindex $rings 1] [lindex $rings 0] x] [list [lindex $rings 3] [lindex $rings 2] x]
        lappend ring_regions \
            [list "ring channels" $channel_x1 [expr {$ring1_y + $ring_height}] $east_x $ring0_y] \
            [list "ring channels" $channel_x1 [expr {$core_y0 + $ring_height}] $east_x $ring2_y] \
            [list "ring rows beside the macros" $channel_x1 $ring0_y $east_x $core_y1] \
            [list "ring rows beside the macros" $channel_x1 $ring2_y $east_x [expr {$ring1_y + $ring_height}]] \
            [list "ring rows beside the macros" $channel_x1 $core_y0 $east_x [expr {$core_y0 + $ring_height}]]
    }
    turned {
        # Each pair's first bank faces east and its second west, across the channel between them, as the capture
        # columns do. The columns are centred on the core's height.
        set column_y [expr {$core_y0 + round((($core_height - $ring_width) / 2.0) / $row_height) * $row_height}]
        set column_y1 [expr {$column_y + $ring_width}]
        set x $ring_x
        foreach {first second} $rings {
            put_macro $first $x $column_y R90
            align_pins_to_tracks $first
            set x [expr {[[$first getBBox] xMax] / double($dbu) + $ring_channel}]
            put_macro $second $x $column_y R270
            align_pins_to_tracks $second
            set x [expr {[[$second getBBox] xMax] / double($dbu) + 2 * $macro_side_halo}]
            lappend mouths [list $first $second y]
        }
        lappend ring_regions \
            [list "ring channels and columns" $channel_x1 $column_y $east_x $column_y1] \
            [list "rows above the rings" $channel_x1 $column_y1 $east_x $core_y1] \
            [list "rows below the rings" $channel_x1 $core_y0 $east_x $column_y]
    }
}

# WEST SIDE
# pairs and shared: the capture stack on the north edge, the template stack on the south edge. Each stack is an
# outer row flush with the edge and an inner row one channel in. The upper halves take the outer rows.
set capture_span [expr {2 * $capture_width + 2 * $macro_side_halo}]
switch -- $macro_arrangement {
    pairs - shared {
        if {max($capture_span, $template_width) > $west_limit - $core_x0} {
            error [format "macros: west side %.2f um wide, the capture row needs %.2f um" \
                [expr {$west_limit - $core_x0}] $capture_span]
        }
        set capture_outer_y [expr {$core_y1 - $capture_height}]
        set capture_inner_y [expr {$capture_outer_y - $capture_channel - $capture_height}]
        set template_inner_y [expr {$core_y0 + $template_height + $template_channel}]
        set inner_capture [expr {$macro_arrangement eq "pairs" ? "R0" : "MX"}]
        set inner_template [expr {$macro_arrangement eq "pairs" ? "MX" : "R0"}]
        foreach upper $capture_upper lower $capture_lower x [list $core_x0 [expr {$core_x0 + $capture_width + 2 * $macro_side_halo}]] {
            put_macro $upper $x $capture_outer_y R0
            put_macro $lower $x $capture_inner_y $inner_capture
        }
        put_macro $template_upper $core_x0 $core_y0 MX
        put_macro $template_lower $core_x0 $template_inner_y $inner_template
        lappend mouths [list [lindex $capture_lower 0] [lindex $capture_upper 0] x] \
            [list [lindex $capture_lower 1] [lindex $capture_upper 1] x] [list $template_upper $template_lower x]

        set band_y0 [expr {$template_inner_y + $template_height}]
        set band_y1 $capture_inner_y
        set west_x1 $channel_x
        add_region "template channel" $core_x0 [expr {$core_y0 + $template_height}] $west_x1 $template_inner_y
        add_region "middle band" $core_x0 $band_y0 $west_x1 $band_y1
        add_region "capture channel" $core_x0 [expr {$capture_inner_y + $capture_height}] $west_x1 $capture_outer_y
        add_region "west rows beside the macros" $core_x0 $core_y0 $west_x1 [expr {$core_y0 + $template_height}]
        add_region "west rows beside the macros" $core_x0 $template_inner_y $west_x1 $band_y0
        add_region "west rows beside the macros" $core_x0 $capture_inner_y $west_x1 [expr {$capture_inner_y + $capture_height}]
        add_region "west rows beside the macros" $core_x0 $capture_outer_y $west_x1 $core_y1
    }
    turned {
        # Template halves on the edges, pins to the middle band. The capture macros stand in the band, turned so
        # that each pair's lower half faces east and its upper half west, across a channel between them. The
        # columns are centred in the band and end at the west side's east limit.
        put_macro $template_upper $core_x0 [expr {$core_y1 - $template_height}] R0
        put_macro $template_lower $core_x0 $core_y0 MX
        set band_y0 [expr {$core_y0 + $template_height}]
        set band_y1 [expr {$core_y1 - $template_height}]
        set column_height $capture_width
        set column_width $capture_height
        if {$column_height + 2 * $macro_side_halo > $band_y1 - $band_y0 - 2 * $macro_pin_halo} {
            error "macros: the band between the template halves is too low for a turned capture macro"
        }
        set column_y [expr {$core_y0 + round((($band_y0 + $band_y1 - $column_height) / 2.0 - $core_y0) / $row_height) * $row_height}]
        set group_width [expr {4 * $column_width + 2 * $capture_channel + 2 * $macro_side_halo + 3 * $site_width}]
        set x [expr {$core_x0 + floor(($west_limit - $group_width - $core_x0) / $site_width) * $site_width}]
        set group_x $x
        foreach lower $capture_lower upper $capture_upper {
            put_macro $lower $x $column_y R90
            align_pins_to_tracks $lower
            set x [expr {[[$lower getBBox] xMax] / double($dbu) + $capture_channel}]
            put_macro $upper $x $column_y R270
            align_pins_to_tracks $upper
            set x [expr {[[$upper getBBox] xMax] / double($dbu) + 2 * $macro_side_halo}]
            lappend mouths [list $lower $upper y]
        }
        set column_y1 [expr {$column_y + $column_height}]
        set west_x1 $channel_x
        add_region "middle band west of the captures" $core_x0 $band_y0 $group_x $band_y1
        add_region "capture channels and columns" $group_x $column_y $west_x1 $column_y1
        add_region "middle band above the captures" $group_x $column_y1 $west_x1 $band_y1
        add_region "middle band below the captures" $group_x $band_y0 $west_x1 $column_y
        add_region "west rows beside the macros" $core_x0 $core_y0 $west_x1 $band_y0
        add_region "west rows beside the macros" $core_x0 $band_y1 $west_x1 $core_y1
    }
    default { error "macros: no arrangement $macro_arrangement" }
}
set sample_band [list $band_y0 $band_y1]

add_region "chain channel" $channel_x $core_y0 $channel_x1 $core_y1
foreach region $ring_regions { add_region {*}$region }
add_region "east region" $east_x $core_y0 $core_x1 $core_y1
set channel [open $reports/floorplan_regions.txt w]
foreach region $floorplan_regions {
    lassign $region name x0 y0 x1 y1
    puts $channel [format "%.3f %.3f %.3f %.3f %s" $x0 $y0 $x1 $y1 $name]
}
close $channel
puts [format "macros: %s with the ring in %s, chain channel %.2f to %.2f um, rings %.2f to %.2f um, east region from %.2f um" \
    $macro_arrangement $ring_arrangement $channel_x $channel_x1 $ring_x $ring_x1 $east_x]

# HALOS AND CHANNEL MOUTHS
# Rows are cut under each macro and its side halo, and a hard blockage keeps cells out of the rest of the pin
# halo. Soft blockages at both ends of each pin channel keep the placer from filling the mouths through which
# the outer macros' nets leave. The capture columns' channels, where both macros' pins face each other, also
# get a partial blockage between the mouths.
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_side_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [macro_keepout $inst] x0 y0 x1 y1
    set box [$inst getBBox]
    switch -- [macro_pin_edge $inst] {
        south { set strip [list $x0 $y0 $x1 [$box yMin]] }
        north { set strip [list $x0 [$box yMax] $x1 $y1] }
        west { set strip [list $x0 $y0 [$box xMin] $y1] }
        east { set strip [list [$box xMax] $y0 $x1 $y1] }
        default { error "macros: [$inst getName] has its pins inside" }
    }
    odb::dbBlockage_create $block {*}$strip
}
foreach mouth $mouths {
    lassign $mouth first second axis
    set a [$first getBBox]
    set b [$second getBBox]
    if {$axis eq "x"} {
        set y0 [expr {min([$a yMax], [$b yMax])}]
        set y1 [expr {max([$a yMin], [$b yMin])}]
        set x0 [expr {max([$a xMin], [$b xMin])}]
        set x1 [expr {min([$a xMax], [$b xMax])}]
        set depth [expr {round($mouth_depth * $dbu)}]
        foreach box [list [list $x0 $y0 [expr {$x0 + $depth}] $y1] [list [expr {$x1 - $depth}] $y0 $x1 $y1]] {
            [odb::dbBlockage_create $block {*}$box] setSoft
        }
    } else {
        set x0 [expr {min([$a xMax], [$b xMax])}]
        set x1 [expr {max([$a xMin], [$b xMin])}]
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        set depth [expr {round($mouth_depth * $dbu)}]
        foreach box [list [list $x0 $y0 $x1 [expr {$y0 + $depth}]] [list $x0 [expr {$y1 - $depth}] $x1 $y1]] {
            [odb::dbBlockage_create $block {*}$box] setSoft
        }
        # Between the mouths the placer may fill the channel only in part, since the repairs after it about double
        # the cells there. The limit holds for global placement alone, which removes it.
        [odb::dbBlockage_create $block $x0 [expr {$y0 + $depth}] $x1 [expr {$y1 - $depth}]] setMaxDensity $channel_density
    }
}
