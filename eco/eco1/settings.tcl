# CHANGED ENDPOINTS
# The patch changes the next state of both counters, the enables of their clock gates, and the two bits of the
# ID read that carry the revision. Sign-off's equivalence with the patched netlist shows that none is missing.
set eco_endpoints {
    {u_detector.sts_pulse_count*}   D
    {u_detector.sts_drop_count*}    D
    {u_detector.u_pulse_gate.u_cell} GATE
    {u_detector.u_drop_gate.u_cell}  GATE
    {u_regif.core_rdata\[16\]*}     D
    {u_regif.core_rdata\[17\]*}     D
}

# Cones end at cells whose outputs the released layout has under the same instance name
proc cone_boundary {master} {
    foreach pattern {sg13g2_dfrbp* sg13g2_sdfrbp* sg13g2_dllrq* sg13g2_dlhq* sg13g2_slgcp* sg13g2_lgcp* RM_IHPSG13_*} {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}
