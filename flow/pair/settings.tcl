# FLOORPLAN
set ring_band_x 15.36                   ;# die edge to core, for the supply ring
set ring_band_y 15.12
set margin_west 23.04                   ;# core edge to the macros, for port buffers and diodes
set margin_east 30.72
set margin_south 22.68
set margin_north 22.68
set macro_halo 0.96                     ;# keeps cells off the macros' pin edges

# PINS
set pin_length 1.0
set pin_width 0.2
set shared_pin_pitch 3.36
set shared_pin_layer Metal3

# POWER GRID
set rail_width 0.44
set ring_width 4.0
set ring_spacing 3.0
set ring_offset 2.0                     ;# core edge to the inner ring
set margin_strap_width 2.2              ;# TopMetal1, in the margins only
set margin_strap_pitch 15.36
set stitch_width 1.0                    ;# Metal4, beside every other pair of margin straps
set stitch_gap 0.5
set top_strap_width 8.0                 ;# TopMetal2, wider than the 5 um of the wide-line rule
set top_strap_pitch 60.48
set top_strap_spacing 22.24             ;# VDD to VSS, over 5 um
set top_strap_offset 14.0

# PLACEMENT
set port_buffer sg13g2_buf_4
set diode_cell sg13g2_antennanp
set slew_margin 20
set cap_margin 20

# CLOCK FEED
set feed_root_cell sg13g2_buf_16
set feed_skew_limit 0.03                ;# ns between the two macros' clock pins, at every corner

# ROUTING
set signal_layers Metal2-Metal5
set hold_margin 0.15                    ;# at the fast corner, for the step from estimates to extraction
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Margins as sign-off reads them, the hold margin at the fast corner with minimum RC and the setup margin at
# the slow corner with maximum RC.
set eco_hold_margin 0.08
set eco_setup_margin 0.05
array set eco_capacitance_factor {slow 1.12 fast 0.88}
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_insert_rounds 3

# METAL FILL
# The margins take the block's shapes and spacings (see the block's settings), and graupel_pte brings its own
# fill. The pair leaves TopMetal2 to the chip and its own straps.
set fill_layers {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67 TopMetal1 126}
set fill_datatype 22
set metal_fill_shapes {{5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}
set metal_fill_spacing 1.2
set metal_fill_clearance 1.0
set dense_fill_layers {Metal2 Metal3}
set dense_fill_shapes $metal_fill_shapes
set dense_fill_spacing 0.45
set dense_fill_clearance 0.45
set top_fill_shapes {{10.0 5.0} {5.0 5.0}}
set top_fill_spacing 3.0
set top_fill_clearance 3.0
