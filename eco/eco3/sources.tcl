# SOURCES
# Nets of release 1.2's final netlist that the change reads, each with its polarity and the expression of
# release 1.2's RTL that it carries (names of graupel_pte's hierarchy). eco/eco3/find_sources.py finds them by
# simulation, and make eco3-sources proves each one with the equivalence checker before the ECO starts.
set eco3_sources {
    saturated_0_n     _03917_                   inverted {|u_envelope.g_lane[0].shifted[23:16]}
    saturated_1_n     _04050_                   inverted {|u_envelope.g_lane[1].shifted[23:16]}
    power_valid       u_envelope.power_valid    true     {u_envelope.power_valid}
    config_write      eco1_net_161              true     {u_regif.config_write}
    status_low        _06000_                   true     {u_regif.core_addr[5:0] == 6'h20}
    id_low            eco1_net_221              true     {u_regif.core_addr[5:0] == 6'h00}
    outside_registers eco1_net_355              inverted {u_regif.in_registers}
    write_data_5_n    eco1_net_340              inverted {u_regif.core_wdata[5]}
    read_data_5       net5056                   true     {u_regif.tmpl_req ? u_regif.tmpl_rdata[5] : u_regif.ring_req ? u_regif.ring_rdata[5] : u_regif.local_rdata[5]}
    read_data_16      net6653                   true     {u_regif.tmpl_req ? u_regif.tmpl_rdata[16] : u_regif.ring_req ? u_regif.ring_rdata[16] : u_regif.local_rdata[16]}
}
