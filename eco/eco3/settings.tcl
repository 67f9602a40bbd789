# THE DIFFERENCE
# Each gate as its name, the pool function that it takes and its pins. A pin names a source, a new net
# (eco3_*), or a tie of the spare's own cluster (tie_hi, tie_lo). With the sources' polarities:
#   set        = power_valid & (saturated_0 | saturated_1)              eco3_set_n is its complement
#   clear      = config_write & address[5:0] == 0x20 & write data bit 5
#   next       = set | (clipped & ~clear)
#   rdata_5    = read_data_5 | (in_registers & address[5:0] == 0x20 & clipped)
#   rdata_16   = read_data_16 | (in_registers & address[5:0] == 0x00)
set eco3_gates {
    saturated  nand {A saturated_0_n B saturated_1_n Y eco3_saturated}
    set_n      nand {A power_valid B eco3_saturated Y eco3_set_n}
    clipped_n  inv  {A eco3_clipped Y eco3_clipped_n}
    write_n    nand {A config_write B status_low Y eco3_write_n}
    clear      nor  {A eco3_write_n B write_data_5_n Y eco3_clear}
    next       oai  {A1 eco3_clipped_n A2 eco3_clear B1 eco3_set_n Y eco3_next}
    status_n   nand {A status_low B eco3_clipped Y eco3_status_n}
    status     nor  {A outside_registers B eco3_status_n Y eco3_status}
    rdata_5    mux  {A0 read_data_5 A1 tie_hi S eco3_status X eco3_rdata_5}
    id         mux  {A0 id_low A1 tie_lo S outside_registers X eco3_id}
    rdata_16   mux  {A0 read_data_16 A1 tie_hi S eco3_id X eco3_rdata_16}
}

# The sticky register is a spare flop, and the read register inputs take the new data.
set eco3_flop_pins {D eco3_next Q eco3_clipped}
set eco3_loads {
    {u_regif.core_rdata[5]$_DFF_P_}  D eco3_rdata_5
    {u_regif.core_rdata[16]$_DFF_P_} D eco3_rdata_16
}

# BINDING
# A gate takes the free spare of its function nearest its sources, loads and the gates already bound on its
# nets. A new net longer than this, driver to farthest load, gets the buf_4 of its driver's cluster.
set eco3_buffer_length 300.0

# FLOP JOINS
# Clock from a leaf of clk_core that no clock gate drives, reset from the core reset tree, scan enable from its
# buffer tree, each with fewer loads than the libraries' fanout limit. The chain hop avoids the first stage of
# every synchronizer.
set eco3_fanout_limit 8
set eco3_reset_sample {u_regif.decode$_DFF_PP0_}
set eco3_first_stages {*sync.meta* *_reset.stage\[0\]*}

# ROUTING
# New wires stay on Metal1 to Metal4, so that Metal5 and TopMetal1 and their vias keep every shape.
set eco3_held_layers {Metal5 TopMetal1}

# MARGINS
# Every endpoint keeps 0.15 ns of setup at slow, or release 1.2's slack less 5 ps where that is lower, and the
# ECO stage's 0.08 ns of hold at fast. With every fill shape grounded, setup at slow stays positive.
set eco3_setup_margin 0.15
set eco3_setup_loss 0.005
set eco3_hold_padding_rounds 4
