# FLOORPLAN
set die_size {}                         ;# width and height once the outline is frozen
if {[info exists ::env(DIE_SIZE)]} { set die_size $::env(DIE_SIZE) }
set core_utilization 0.53               ;# standard-cell area over core area outside the macros
set placement_growth 1.17               ;# first-placement cell area over the scan netlist's, as measured
# The die is the chip's slot, so the core outside the macros is filled to what the frozen netlist's cell area
# and release 4.0's placement growth of 1.11 (shared tie cells) give in it (physical notes), not to 53%.
set outline_utilization 57.8            ;# percent
set die_aspect 2.0                      ;# width over height
set core_margin_x 3.84                  ;# eight sites
set core_margin_y 3.78                  ;# one row
# Each macro keeps the pin halo on its pin edge, where the read buses and the grid's macro connections need
# room, and the side halo on its other three edges: the SRAM grid's 2 um halo, inside which the rails get no
# via, and 3 um more so that the first cells keep their pins clear of the macro's Metal1 to Metal4 blockage.
set macro_pin_halo 20.0
set macro_side_halo 5.0
set ring_channel 100.0                  ;# between the two banks of a ring pair
set chain_channel 100.0                 ;# macro-free strip from chi_ to cho_
set mouth_depth 20.0                    ;# soft blockage at each end of a pin channel
# The capture channels' cells at global placement, in percent. The repairs then took the middle of the first
# capture channel from 56% to 93% of its area, the global route's tightest spot at 109% of what detailed
# routing can fill. At 50% it ends near 53%.
set channel_density 50.0
set east_region_width 90.0              ;# register port and configuration beside the east pins

# The capture and template macros sit west of the chain channel in one of three arrangements, named here or by
# FLOORPLAN_ARRANGEMENT. In pairs, both macros of a stack face the middle band and the outer one's pins face a
# channel of their own. In shared, the two rows of a stack face one channel between them and turn their backs to
# the middle band. In turned, the template halves lie on the north and south edges facing the middle band, and
# the capture macros stand turned by 90 degrees in it, two by two facing a channel.
# The ring's banks stand in pairs, shared or turned (flow/macros.tcl). FLOORPLAN_ARRANGEMENT names one of the
# combinations compared for the 1,620 x 810 um outline, each with its channel widths.
set macro_arrangement turned
set ring_arrangement shared
set capture_channel 70.0                ;# pin channel of a capture stack or a column pair
set template_channel 100.0              ;# pin channel of the template stack
array set arrangements {
    turned        {macro_arrangement turned ring_arrangement pairs capture_channel 100.0 ring_channel 100.0}
    shared_rings  {macro_arrangement turned ring_arrangement shared capture_channel 70.0 ring_channel 0.0}
    turned_rings  {macro_arrangement turned ring_arrangement turned capture_channel 70.0 ring_channel 70.0}
}
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)] && $::env(FLOORPLAN_ARRANGEMENT) ne ""} {
    if {![info exists arrangements($::env(FLOORPLAN_ARRANGEMENT))]} {
        error "settings: no arrangement $::env(FLOORPLAN_ARRANGEMENT)"
    }
    foreach {name value} $arrangements($::env(FLOORPLAN_ARRANGEMENT)) { set $name $value }
}

# PINS
set pin_layer_ns Metal4
set pin_layer_ew Metal3
set chain_pin_pitch 1.92
set side_pin_pitch 3.36

# POWER GRID
set rail_width 0.44
set macro_grid_halo 2.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# PLACEMENT
set chain_pin_budget 1.0                ;# pin to register and register to pin
set capture_allowance 0.7               ;# uncertainty and the scan flop's setup
set launch_allowance 0.24               ;# uncertainty
set place_density 0.62
set read_net_weight 4                   ;# placement weight of each macro data output net
set tie_separation 5.0
set max_tie_loads 8                   ;# the libraries' fanout limit
# The loads of a shared tie cell fit in a square of this side. Their reset pins are constant, so only the wire
# counts: eight loads at most about 60 um from the cell keep the net well under the 0.3 pF limit, and the
# square of the first placement's fixed grid keeps the longest tie net of the first pass.
set tie_share_reach 30.0                ;# um
set reset_root_cell sg13g2_buf_16
set slew_margin 40                      ;# percent below each slew limit, the constraints' 1.5 ns on most nets
set cap_margin 20
# Setup is repaired 0.3 ns past the clock, since the global route's repair moves the worst paths by 0.14 to
# 0.41 ns from run to run and grounded fill takes up to 0.17 ns more.
set setup_margin 0.3

# SPARES
# Clusters of the mix of release 1.2: three in the band between the ring pairs, the rest spread so that every
# logic cell is as near to one as it can be, and two that split the clusters serving the most logic cells.
# Clusters are added from the least count up until every logic cell lies within the node reach of a node,
# which leaves about 12 um inside the 120 um rule for the spread of a cluster's cells.
set spare_clusters 24
set spare_clusters_max 44
set spare_node_reach 106.0              ;# um
set spare_band_clusters 3
set spare_dense_clusters 2
set spare_flop sg13g2_sdfrbpq_1
set spare_flops 2
set spare_gates {
    inv  sg13g2_inv_1
    nand sg13g2_nand2_1
    nor  sg13g2_nor2_1
    aoi  sg13g2_a22oi_1
    oai  sg13g2_o21ai_1
    mux  sg13g2_mux2_1
    xnor sg13g2_xnor2_1
    buf  sg13g2_buf_4
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_flop_low_pins {D SCD SCE RESET_B}   ;# held in reset with Q at 0
set spare_clock_port clk_core
set spare_ring_master RM_IHPSG13_1P_256x32_c2_bm_bist
set spare_ring_pattern u_ring*
set spare_bin 10.0                      ;# um, logic cells gathered for the node search
set spare_refine_passes 30
set spare_circle_steps 60
set spare_snap_reach 20.0               ;# um beyond the nearest site, searched for a node's best site
set spare_move_rounds 40                ;# moves of a node to the worst bin
set spare_move_trials 4                 ;# nodes tried in each move, those missed least
set spare_move_passes 4

# CLOCK TREE
# The trunk is kept fast, so that the registers reach their aim by padding after the split. At 130 um between
# buffers the tree alone came out 0.12 to 0.25 ns over the aim, which moved the cho_ outputs' hold floor with it.
set trunk_spacing 260.0                 ;# between trunk buffers, east pin to core centre
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
set sram_root_cell sg13g2_buf_8
set sram_group_cell sg13g2_buf_16
set sram_driver_cell sg13g2_buf_4
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8                 ;# the libraries' fanout limit
# Ungated flops lie far apart, so leaf clusters of 60 um held about three sinks each. At 100 um the tree of
# clk_core has a quarter fewer buffers and 6% less wire.
set tree_cluster_diameter 100.0
set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
    sg13g2_buf_8 sg13g2_buf_16}
# The aims are latencies by the placement estimate at the slow corner, on legalized cells, near the low end of
# the 1.9 to 2.7 ns window. graupel_pair's port budgets count from its clock port, since its registers sit inside
# the views, so the chain's output arc (insertion, clock to output and the pin path) must stay under about 3.3 ns
# at 6.666 ns; with the registers at 2.4 ns the pair's cho_ outputs missed by 0.13 ns. The registers need no
# delay cells at 2.10 ns, and the SRAM clock pins are padded a little earlier for hold into the macros.
set register_latency_aim 2.10
set sram_latency_aim 1.98
# The chain's output registers are clocked ahead of the registers, on a branch of their own, so that the pair's
# cho_ outputs keep a margin that does not rest on where the tree puts them. Earlier than this, the cho_ outputs'
# hold against the registers' mean costs hold buffers and gains nothing, and the window's 1.9 ns comes close.
set chain_latency_aim 2.00
set chain_root_cell sg13g2_buf_8
set chain_driver_cell sg13g2_buf_4
set pad_tolerance 0.02
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin 0.06                    ;# at the fast corner
# Slew aim at the slow corner by the placement estimate, for every pin of the clock networks: two thirds of
# the constraints' 0.30 ns. Sizing and padding of the trunk and the SRAM branch keep within it, and the stage
# stops where a pin is over it.
set clock_slew_aim 0.20
set slew_buffer_cell sg13g2_buf_8       ;# takes over a clock net that its driver cannot bring under the aim

# ROUTING
set layer_adjustments {Metal2 0.6 Metal3 0.45 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30                   ;# percent below the allowed antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Margins as sign-off reads them, the hold margin at the fast corner with minimum RC and the setup margin at
# the slow corner with maximum RC.
set eco_hold_margin 0.08
set eco_hold_reroute_allowance 0.01     ;# repaired past the margin, checked at it after the reroute
set eco_setup_margin 0.30                ;# grounded fill takes up to 0.17 ns, and 0.10 ns must be left
array set eco_capacitance_factor {slow 1.12 fast 0.88}
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_insert_rounds 3

# METAL FILL
# Shapes are given along and across each layer's preferred direction, largest first, and never narrower than
# the kit's 1 um on Metal1 to Metal5 or 5 um on TopMetal1. Metal1, Metal4 and Metal5 keep the kit's filler
# pitch (1.2 um between shapes) and 1 um from any metal, to hold the coupling down. Metal2 and Metal3, which
# carry most of the signal wires, fall short of 35% so and are filled at 0.45 um, just over the kit's 0.42 um
# between fillers and to metal.
set fill_layers {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67 TopMetal1 126}   ;# with GDS layer numbers
set fill_datatype 22
set metal_fill_shapes {{5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}
set metal_fill_spacing 1.2
set metal_fill_clearance 1.0            ;# to wires, pins, cell metal and the outline
set dense_fill_layers {Metal2 Metal3}
set dense_fill_shapes $metal_fill_shapes
set dense_fill_spacing 0.45
set dense_fill_clearance 0.45
set top_fill_shapes {{10.0 5.0} {5.0 5.0}}
set top_fill_spacing 3.0
set top_fill_clearance 3.0

# ACTIV FILL
# Added to the GDS alone, since the technology LEF has no Activ layer. Squares keep 1.1 um from every cell
# and macro, which covers the kit's spacing of Activ filler to Activ, Cont, GatPoly and NWell.
set activ_fill_size 3.0
set activ_fill_spacing 0.6
set activ_fill_clearance 1.1
