source [file join [file dirname [info script]] load.tcl]
read_views
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_height [microns [$core dy]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps cross both macros and are the pair's supply pins. A ring of TopMetal2 and TopMetal1 in the
# band outside the core joins them to TopMetal1 straps in the margins, which feed the margins' Metal1 rails.
# The straps are set off from the ring so that every wide strap keeps 5 um to the ring's TopMetal2 sides.
# A TopMetal1 strap stays 1.64 um off an instance and its via to Metal1 is 1.26 um tall, so a rail within 2.3 um
# of an instance's edge, where the rows' rounding may put one, gets no via. Metal4 stitches beside every other
# pair of margin straps reach up to the instances and join such a rail to the next rails of its net. On Metal2
# they would crowd the cells, and the clock feed's roots would not fit in the east margin.
set pair_span [expr {$top_strap_pitch / 2.0 + $top_strap_width}]
set pairs [expr {int(floor(($core_height - 2 * $top_strap_offset - $pair_span) / $top_strap_pitch)) + 1}]
set strap_offset [expr {($core_height - ($pairs - 1) * $top_strap_pitch - $pair_span) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $margin_strap_width -pitch $margin_strap_pitch \
    -spacing [expr {$margin_strap_pitch / 2.0 - $margin_strap_width}] -offset $ring_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal4 -width $stitch_width -pitch [expr {2 * $margin_strap_pitch}] \
    -spacing [expr {$margin_strap_pitch / 2.0 - $stitch_width}] \
    -offset [expr {$ring_offset + ($margin_strap_width + $stitch_width) / 2.0 + $stitch_gap}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
puts [format "grid: %d pairs of TopMetal2 straps, the first %.2f um above the core edge" $pairs $strap_offset]

# MACRO GRID
# Each graupel_pte brings its supplies up on TopMetal1 straps, which the TopMetal2 straps reach by vias alone.
define_pdn_grid -name channels -macro -cells graupel_pte -grid_over_boundary
add_pdn_connect -grid channels -layers {TopMetal1 TopMetal2}

pdngen
save_stage 2_2_grid
