# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# graupel_pte's timing views hold the 5% derates inside, in their check arcs too, so the instances take no
# further derate here.
set_timing_derate -early 1.0 -cell_delay [get_cells {u_ch0 u_ch1}]
set_timing_derate -late 1.0 -cell_delay [get_cells {u_ch0 u_ch1}]

# DESIGN RULES
# graupel_pte's own limits, which the nets into its instances must keep too
set_max_transition -clock_path 0.30 [all_clocks]
set_max_transition 1.5 [current_design]
