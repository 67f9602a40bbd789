# POOL
# Thirty clusters: 28 spread so that every logic cell is as near to one as it can be, and 2 that split the
# clusters serving the most logic cells. Each holds the functions that the netlist and ECO 1's cones use
# most, at the drives that the repairs pick, and two flops of the design's own kind. Derived in the
# physical notes.
set pool_clusters 30
set pool_dense_clusters 2
set pool_flop sg13g2_sdfrbpq_1
set pool_flops 2
set pool_gates {
    inv  sg13g2_inv_1
    nand sg13g2_nand2_1
    nor  sg13g2_nor2_1
    aoi  sg13g2_a22oi_1
    oai  sg13g2_o21ai_1
    mux  sg13g2_mux2_1
    xnor sg13g2_xnor2_1
    buf  sg13g2_buf_4
}
set pool_tie_low sg13g2_tielo
set pool_tie_high sg13g2_tiehi

# Flop pins held low, so that each spare flop stays in reset with its Q at 0
set pool_flop_low_pins {D SCD SCE RESET_B}

# CLOCK LEAVES
# A spare flop joins the nearest clk_core leaf net of the tree, gated or not, that a tree buffer drives and
# that stays within the tree's fanout limit with it.
set pool_clock_port clk_core
set pool_leaf_fanout 8

# MARGINS
# Setup at slow keeps room for the metal fill's measured effect on release 1.1 (0.131 ns with every fill
# shape grounded), and hold at fast the ECO stage's margin.
set eco2_setup_margin 0.15
set eco2_fill_setup_effect 0.131
